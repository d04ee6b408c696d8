source flow/common/settings.tcl

set corner $::env(CORNER)
suppress_message STA 1212

# TIMING VIEWS OF ONE CORNER
# With several corners loaded the fast model gets the slow clock-to-output, so a session holds one corner, and the
# slices are timed by their own Liberty of that corner.
define_corners $corner
foreach tag [list $logic_vt $quiet_vt] {
  foreach lib [cell_libs $tag [dict get $view_corners $corner]] {
    read_liberty $lib
  }
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  read_liberty [macro_lib $name]
}
read_liberty $::env(SLICE_LIB)
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the clock ports' driving cell into every arc, so the functional SDC is read with
# its set_driving_cell lines left out. The parasitics are read again after the SDC's loads.
set file [open $::env(BLOCK_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set ::clock_tree_built 1
eval $constraints
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

# LIBERTY
report_clock_latency -include_internal_latency
write_timing_model -scene $corner -library_name fathom_nx_$corner $::env(OUTPUT_LIB)
