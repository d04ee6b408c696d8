source flow/common/settings.tcl

set corner $::env(CORNER)
suppress_message STA 1212

# TIMING VIEWS OF ONE CORNER
# at_mean_arrival picks its reference register at the corners that are loaded, and sign-off times one corner in a
# session, so each corner gets its own SDC.
define_corners $corner
foreach tag $vt_tags {
  foreach lib [cell_libs $tag [dict get $view_corners $corner]] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# COMMITTED CONSTRAINTS
# Read as the flow reads them after the tree, so that every at_mean_arrival call gives a reference pin. The
# parasitics are read again after the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "sdc_export: $::env(BLOCK_SDC) at $corner, worst setup $setup ps, worst hold $hold ps"
set file [open $::env(OUTPUT_SLACK) w]
puts $file "setup $setup hold $hold"
close $file

# PLAIN SDC
# The file is moved into place only once it is complete, so a failed session leaves the stage to run again.
write_sdc -no_timestamp $::env(OUTPUT_SDC).new
file rename -force $::env(OUTPUT_SDC).new $::env(OUTPUT_SDC)
