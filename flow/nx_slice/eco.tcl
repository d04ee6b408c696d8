set block_dir [file dirname [info script]]
set ::env(SDC_FILE) ""
source $block_dir/../common/open.tcl
source $block_dir/setup.tcl
source $block_dir/../common/eco_route.tcl
set report_dir $::env(REPORT_DIR)

# ROUTED TIMING
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(INPUT_SPEF)
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew or capacitance violations" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical]
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# The release keeps 8 ps of hold at FF, while the repair before routing stops at its margin on global-route
# estimates, which the routed extraction reads up to 3 ps lower. Endpoints under 8.5 ps are repaired here to 8.5 ps,
# on the routed parasitics, which costs a few hold-delay cells where the earlier margin raised to 12 ps cost 145.
# Only cells that the repair adds or resizes move, and only their nets are routed again.
set eco_hold_margin 8.5
if {$setup_slack < $setup_margin * 1e-12 || $hold_slack < $eco_hold_margin * 1e-12 || $electrical > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal M2-M6 -clock M2-M6
    set_global_routing_layer_adjustment M2-M6 $routing_adjustment
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
    repair_timing -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    route_eco [ord::get_db_block] $report_dir/5_3_eco_drc.rpt eco
    check_placement -verbose
} else {
    puts "eco: no endpoint under the margins, the database is unchanged"
}

write_db $::env(OUTPUT_DB)
