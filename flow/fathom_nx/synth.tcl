source flow/common/settings.tcl

set build build/fathom_nx
set period $layout_period_ps
set top_macros {fakeram_256x64 fakeregfile_128x64}

set logic_libs [concat [cell_libs $logic_vt SS] [cell_libs $quiet_vt SS]]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
# The slice's own SRAM wrapper lies among the files, so its macro is declared too.
foreach lib [concat $logic_libs [lmap name [concat $top_macros $macro_names] {macro_lib $name}]] {
  yosys read_liberty -lib $lib
}

# The slice is hardened on its own and enters the top as a black box with its RTL ports.
yosys read_slang --top fathom_nx -D SYNTHESIS --ignore-assertions --blackboxed-module nx_slice {*}$::env(RTL_FILES)
yosys hierarchy -check -top fathom_nx

# The isolation registers keep their own names, because the xoff constraints close the clamps at them.
yosys setattr -set keep 1 fathom_nx/w:u_power_seq.iso_open_fire fathom_nx/w:u_power_seq.iso_open_vw %u

# Each tok_ready clamp has its own copy of iso_open_fire. Word reduction would cut the copies to one bit and cell
# merging would join that bit to iso_open_fire, and a keep on the wires stops neither. The copies are mapped bit by
# bit here, and their flops and iso_open_fire's are kept.
yosys simplemap fathom_nx/w:u_power_seq.iso_open_ready %ci1
yosys setattr -set keep 1 fathom_nx/w:u_power_seq.iso_open_fire fathom_nx/w:u_power_seq.iso_open_ready %u %ci1 fathom_nx/w:* %d

# The power intent names each clamp enable, which would otherwise vanish into complex gates with the clamps. The
# placement script also divides the fire clamps' enable among the slices.
yosys setattr -set keep 1 fathom_nx/w:iso_enable_ready fathom_nx/w:iso_enable_fire %u

# GENERIC SYNTHESIS
yosys synth -top fathom_nx -flatten -noabc
yosys opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# CLOCK GATES
# Registers that share an enable get an ICG. Its scan enable is tied low here and joined to scan_en with the
# scan flops.
# The fire FIFOs shift on every merge pop, which waits for the ready queues' full check, so their enable arrives
# late in the cycle. At an ICG it was checked against the gate's early clock, about 160 ps ahead of the flops, and
# set the top's worst setup slack. Those entries keep their enable as a mux ahead of each flop.
yosys dffunmap -ce-only fathom_nx/c:u_fire_merge.gen_fifo*
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
set seq_lib [lindex [cell_libs $logic_vt SS] end]
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

# LOGIC
set constraints $build/abc.constr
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
yosys select -assert-count 6 fathom_nx/u_power_seq.iso_open_fire_reg fathom_nx/u_power_seq.iso_open_ready*_reg fathom_nx/u_power_seq.iso_open_vw_reg %u %u

# REPORTS
set stat_args {}
foreach lib [concat $logic_libs [lmap name $top_macros {macro_lib $name}]] {
  lappend stat_args -liberty $lib
}
yosys tee -o $build/synth_stat.txt stat {*}$stat_args

# The slice instances carry the RTL's default parameters, which its hardened view does not take.
yosys tee -q -o $build/slice_cells.il dump t:nx_slice
set file [open $build/slice_cells.il]
set parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\w+)} [read $file]] {
  lappend parameters $name
}
close $file
foreach name [lsort -unique $parameters] {
  yosys setparam -unset $name t:nx_slice
}

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth_plain.v
