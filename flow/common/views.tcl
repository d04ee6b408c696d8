set ::env(SDC_FILE) ""
source [file dirname [info script]]/open.tcl

set corner $::env(CORNER)
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
read_spef $::env(INPUT_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the clock port's driving cell into every arc, so the block's SDC is read with
# its set_driving_cell lines left out. The clock is propagated, so every arc carries the tree's insertion delay.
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
write_timing_model -scene $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# INSERTION DELAY
# The Liberty gives only the shortest and longest clock path, and its arcs see an ideal edge at the clock pin. The
# top balances its tree against the mean clock arrival of the block's flip-flops, which follows the edge that the
# top's clock gate drives into the pin, so the mean is written for a range of edges at the pin.
set file [open $view_dir/${design}_${corner}_insertion.txt w]
foreach slew {20 40 60 80 100 120 140} {
    set_input_transition $slew [get_ports core_clk]
    puts $file [format "%d %.1f" $slew [mean_clock_arrival core_clk]]
}
close $file
set_input_transition 0 [get_ports core_clk]

# ABSTRACT
# M1 to M6 are blocked over the whole slice. M7 keeps only the VDD and VSS straps, which are the slice's supply
# pins, so the top can drop vias onto them and route between them.
if {$corner eq "slow"} {
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set abstract [read $file]
    close $file
    set obstructions [string first "\n  OBS\n" $abstract]
    set pins [string range $abstract 0 $obstructions]
    set rest [string range $abstract [expr {$obstructions + 1}] end]
    if {$obstructions < 0 || ![regsub {\n\s*LAYER M7 ;\n(\s*RECT[^\n]*\n)+} $rest "\n" rest]} {
        error "views: no M7 obstruction found in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file $pins$rest
    close $file
}
