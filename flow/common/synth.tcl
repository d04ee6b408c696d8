source [file dirname [info script]]/settings.tcl

set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period $layout_period_ps

set logic_libs {}
foreach tag [list $logic_vt $quiet_vt] {
    lappend logic_libs {*}[cell_libs $tag SS]
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib [concat $logic_libs [lmap name $macro_names {macro_lib $name}]] {
    yosys read_liberty -lib $lib
}
yosys read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders stay generic and go to ABC with the rest of the logic, because the kit's full-adder cells
# are slower than the gates ABC builds for the same sums.
yosys synth -top $top -flatten -noabc
yosys opt -purge

# FLOPS
set seq_lib [lindex [cell_libs $logic_vt SS] end]
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

# LOGIC
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$logic_vt"
puts $file "set_load 3.9"
close $file

set lib_args {}
foreach lib [cell_libs $logic_vt SS] {
    lappend lib_args -liberty $lib
}
yosys abc -D $period -constr $constraints {*}$lib_args {*}$dont_use_args

# NETLIST CLEAN-UP
yosys setundef -zero
yosys hilomap -singleton -hicell {*}[list $tie_high H] -locell {*}[list $tie_low L]
yosys splitnets
yosys opt_clean -purge
yosys insbuf -buf BUFx2_ASAP7_75t_$logic_vt A Y
yosys check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat $logic_libs [lmap name $macro_names {macro_lib $name}]] {
    lappend stat_args -liberty $lib
}
yosys tee -o $out_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
