set block_dir [file dirname [info script]]
set ::env(SDC_FILE) ""
source $block_dir/../common/open.tcl
source $block_dir/setup.tcl
set report_dir $::env(REPORT_DIR)

# PARASITICS
# Sign-off's own extraction is used when a sign-off run has left it for this database, else the flow's. Extraction
# older than the database belongs to an earlier layout.
set signoff_spef {slow SS fast FF}
proc read_parasitics {} {
    foreach corner [dict keys $::corners] {
        set spef $::env(SIGNOFF_DIR)/parasitics/[dict get $::signoff_spef $corner].spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(INPUT_DB)]} {
            set spef $::env(INPUT_SPEF)
        }
        puts "eco: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# LEFTOVER VIOLATIONS
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew or capacitance violations" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $electrical]
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Only cells that the repair adds or resizes move, and only their nets are routed again.
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
    remove_fillers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal M2-M6 -clock M2-M6
    set_global_routing_layer_adjustment M2-M6 $routing_adjustment
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
    repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement [concat {*}[lmap tag $vt_tags {list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag}]]
    global_connect
    check_placement -verbose
} else {
    puts "eco: no violation, the database is unchanged"
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
