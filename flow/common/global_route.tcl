set ::env(SDC_FILE) ""
source [file dirname [info script]]/open.tcl
source $::env(BLOCK_DIR)/setup.tcl
set report_dir $::env(REPORT_DIR)

# LAYERS
# M1 carries only cell pins and follow-pins. M7 holds the slice's supply pins and is left to the top.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 $routing_adjustment
set_macro_extension 2

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# The platform bars every *xp* cell, the hold buffers (HB) among them. Each scan input sits right behind the
# previous flop, and in plain buffers its hold repair took about 1,600 cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_final.rpt
estimate_parasitics -global_routing

# REPORTS
report_clock_skew
foreach corner [dict keys $corners] {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -format slack_only -digits 1
    report_checks -corner $corner -path_delay min -format slack_only -digits 1
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $report_dir/5_1_grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $report_dir/5_1_grt_hold_$corner.rpt
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT_DB)
