source flow/fathom_nx/setup.tcl

read_db $build/3_place.odb
read_sdc flow/fathom_nx/flow.sdc
apply_dont_use
set_parasitic_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12f_ASAP7_75t_$logic_vt
set delay_buffer BUFx4_ASAP7_75t_$logic_vt
set delay_count 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Puts a cell of the trunk on the row and site at (x, y) and keeps it there, so that detailed placement moves its
# neighbours instead and the trunk's lengths stay as planned.
proc fix_on_row {inst x y} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "clock: no row at [um $x] [um $y] for [$inst getName]"
}

# A buffer at (x, y) driven by input_net, with a new output net that takes the given sink pins.
proc add_buffer {name master_name input_net x y sinks} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  move_to $inst $x $y
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  return $output
}

# Puts a delay buffer in front of a buffer of the tree, by default at the same place.
proc add_delay {driven_inst args} {
  set input [$driven_inst findITerm A]
  set net [$input getNet]
  lassign [$driven_inst getLocation] x y
  if {[llength $args] == 2} {
    lassign $args x y
  } else {
    set x [um $x]
    set y [um $y]
  }
  set name clk_delay_[incr ::delay_count]
  add_buffer $name $::delay_buffer $net $x $y [list $input]
}

# SRAM CLOCK PINS
# The builder would put the SRAMs on a macro tree of their own, clocked well before the flops. Their clock pins are
# taken off the net here and hung on the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $top_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# SLICE CLOCK GATES
# Each slice's gate stands beside the slice's clock pin, or just past the dispatch table where the table covers
# the pin's height. Slices 1 and 2 then had gated nets about 13 um long and arrived about 10 ps late, so every gate
# now stands the same distance from its pin, the largest of those past a table's end. The northern pair's gates
# stand north of their pins and the southern pair's south, which keeps the two halves of the trunk mirrored.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "nx_slice" ? [$inst getName] : [continue]}
}]]
# The wrapper's ICGx2 drove each slice pin with a 100 to 122 ps edge at the slow corner, which slowed the slice's
# own tree by 15 ps and left slices 1 to 3 over 30 ps late on the top in the flat timing of release 1.1. The
# strongest single-stage gate halves that edge.
set slice_gate_master ICGx5_ASAP7_75t_$logic_vt
set row_height 0.27
set gates {}
set pin_points {}
set gate_offset 0.0
foreach name $slices {
  set pin [[$block findInst $name] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set x [expr {[um $x] + 1.5}]
  set y [um $y]
  lappend pin_points [list $x $y]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $top_macros} continue
    set box [$inst getBBox]
    if {$x + 3.0 < [um [$box xMin]] || $x > [um [$box xMax]]} continue
    if {$y < [um [$box yMin]] - 1.0 || $y > [um [$box yMax]] + 1.0} continue
    set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set north [expr {$y > $middle}]
    set nearest 1e9
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[um [$row_box xMin]] > $x || [um [$row_box xMax]] < $x + 3.0} continue
      set row_y [um [$row_box yMin]]
      if {$north && $row_y >= [um [$box yMax]]} { set nearest [expr {min($nearest, $row_y - $y)}] }
      if {!$north && $row_y + $row_height <= [um [$box yMin]]} { set nearest [expr {min($nearest, $y - $row_y)}] }
    }
    set gate_offset [expr {max($gate_offset, $nearest)}]
  }
}
if {$gate_offset > 30.0} { error "clock: no row within 30 um past a dispatch table" }
foreach name $slices point $pin_points index {0 1 2 3} {
  set pin [[$block findInst $name] findITerm core_clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  lassign $point x y
  set y [expr {$index < 2 ? $y + $gate_offset : $y - $gate_offset}]
  $gate swapMaster [$db findMaster $slice_gate_master]
  fix_on_row $gate $x $y
  lappend gates $gate
  puts [format "clock gate %s for %s at %.2f %.2f, %.2f um from its pin" [$gate getName] $name $x $y $gate_offset]
}

# TRUNK
# core_clk enters at the north edge over the east column. A root buffer at the pin drives the trunk south to the
# middle buffer at mid-height. From there one branch feeds the register tree and two buffers, each halfway between
# a pair of slice clock gates, feed the slices, so the four slice pins see equal wires.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
lassign [$core_port getFirstPinLocation] found port_x port_y
set trunk_x [um $port_x]
set die_height [um [[$block getDieArea] yMax]]
set middle_y [expr {$die_height / 2.0}]

set register_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] ni $gates} { lappend register_sinks $iterm }
}
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
foreach pin $gate_pins { $pin disconnect }

set trunk [add_buffer clk_root $clock_buffer $core_net $trunk_x [expr {$die_height - 4.0}] {}]
set spine [add_buffer clk_middle $clock_buffer $trunk $trunk_x $middle_y {}]
set gate_ys [lmap gate $gates {um [lindex [$gate getLocation] 1]}]
set branch_x [expr {[um [lindex [[lindex $gates 0] getLocation] 0]] + 12.0}]
set north_y [expr {([lindex $gate_ys 0] + [lindex $gate_ys 1]) / 2.0}]
set south_y [expr {([lindex $gate_ys 2] + [lindex $gate_ys 3]) / 2.0}]
add_buffer clk_north $clock_buffer $spine $branch_x $north_y [lrange $gate_pins 0 1]
add_buffer clk_south $clock_buffer $spine $branch_x $south_y [lrange $gate_pins 2 3]
set registers [add_buffer clk_registers $clock_buffer $spine $trunk_x [expr {$middle_y - 1.0}] $register_sinks]
foreach name {clk_root clk_middle clk_north clk_south} {
  set inst [$block findInst $name]
  fix_on_row $inst {*}[lmap value [$inst getLocation] {um $value}]
}

# TREES
# Only the listed nets get a tree: the register branch, the gated nets of the top's own clock gates and cfg_clk.
# The slice gates drive their slice's pin directly.
set tree_nets [list [$registers getName] cfg_clk]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
# Leaf clusters are kept small, because larger ones left some clock pins over the 60 ps slew limit at TT.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_$logic_vt BUFx8_ASAP7_75t_$logic_vt $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none

# CFG_CLK ENTRY
# The builder puts cfg_clk's tree roots at the centre of their sinks, far from the pin on the north edge. A strong
# buffer at the pin drives that long wire, and the balancing delay is added later beside each root, where every
# delay buffer drives only a short net.
set cfg_port [$block findBTerm cfg_clk]
set cfg_roots {}
foreach iterm [[$cfg_port getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend cfg_roots $iterm }
}
lassign [$cfg_port getFirstPinLocation] found pin_x pin_y
add_buffer cfg_clk_entry $clock_buffer [$cfg_port getNet] [um $pin_x] [expr {[um $pin_y] - 4.0}] $cfg_roots
set cfg_roots [lmap iterm $cfg_roots {$iterm getInst}]
puts "clock: cfg_clk enters at [um $pin_x] [um $pin_y] and feeds [llength $cfg_roots] tree roots"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, a copy of the nearest register leaf and driven
# from the same branch, so the SRAM clocks with the flops. Hung on the register leaf itself, the macro's pin and
# wire slowed that leaf's edge past the clock slew limit.
set sram_index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_registers* [$inst getName]]} continue
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} { error "no register leaf found for [[$iterm getInst] getName]" }
  set box [[$iterm getInst] getBBox]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  set leaf [add_buffer clk_sram_[incr sram_index] [[$nearest getMaster] getName] [[$nearest findITerm A] getNet] \
    [um $x] [um $y] [list $iterm]]
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], beside [$nearest getName]"
}

# LEAF SLEW
# A leaf whose clock pins see too slow an edge is split in two. The copy takes the half of the sinks on one side of
# the median along the longer side of their box, both buffers move to their halves' centres, and the copy hangs on
# the same branch, so the level count and the arrival stay as they were. The limit at the slow corner keeps the
# clock pins under the 60 ps limit at the typical corner. A leaf whose sinks span more than 40 um is split as well,
# because the estimate reads its wire at the clock layer's resistance while the router lays leaf nets on the stock
# layers: a cfg_clk leaf over 134 um of the column passed the estimate and read 149 ps at TT once routed.
set leaf_slew_limit 55.0
set leaf_span_limit [expr {40.0 * $dbu}]
proc sink_span {sinks} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
}
set_propagated_clock [all_clocks]
set split_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clk_sram_|clk_split_)} [$inst getName]]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2} continue
    set slew [leaf_slew $inst]
    set leaf [expr {![llength [lsearch -all -regexp [lmap iterm $sinks {[$iterm getInst] getName}] {^clk(buf|_)}]]}]
    if {$slew > $leaf_slew_limit || ($leaf && [sink_span $sinks] > $leaf_span_limit)} {
      lappend slow_leaves [list $inst $sinks $slew]
    }
  }
  puts [format "leaf slew %d: %d leaves over %.0f ps or %.0f um" $round [llength $slow_leaves] $leaf_slew_limit \
    [um $leaf_span_limit]]
  if {![llength $slow_leaves]} break
  foreach entry $slow_leaves {
    lassign $entry inst sinks slew
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -command [list apply {{axis a b} {
      expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $ordered] / 2}]
    set moved [lrange $ordered $half end]
    set kept [lrange $ordered 0 [expr {$half - 1}]]
    move_to $inst {*}[centre $kept]
    add_buffer clk_split_[incr split_count] [[$inst getMaster] getName] [[$inst findITerm A] getNet] \
      {*}[centre $moved] $moved
    puts [format "clock: %s split, %.1f ps at %d sinks over %.1f um" [$inst getName] $slew [llength $sinks] \
      [um [sink_span $sinks]]]
  }
}

# VALUE-WRITE BAND LEAVES
# The value-write registers stand in a band at the east edge that the detailed placer keeps every other cell out
# of, so the builder's leaf buffers for them were legalized west of the band, across the SRAM stacks beside slices
# 1 and 2, and one such leaf's route over the stacks reached 98 ps of slew at TT. The sinks of each leaf that lie
# in a band get a buffer of their own inside that band, a copy of the leaf on the same branch, so the level count
# stays as it was. A leaf left without sinks is removed.
set band_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_leaf_|clk_split_)} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach index {0 1 2 3} {
    set group [$block findGroup vw_group_$index]
    set band_sinks [lmap iterm $sinks {expr {[[$iterm getInst] getGroup] eq $group ? $iterm : [continue]}}]
    if {![llength $band_sinks]} continue
    set name clk_band_[incr band_count]
    add_buffer $name [[$inst getMaster] getName] [[$inst findITerm A] getNet] {*}[centre $band_sinks] $band_sinks
    $group addInst [$block findInst $name]
    puts "clock: [llength $band_sinks] of [llength $sinks] sinks of [$inst getName] on $name in value-write band $index"
  }
  if {![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# BALANCE
# The slices read 12 to 17 ps later against the top at FF than at SS, so equal means at SS left the latest slice
# about 20 ps late at FF. Each slice's offset is therefore taken midway between its offsets at the two corners, which
# puts the SS offset at about minus half of that shift. The ECO stage trims the result again from the routed
# parasitics.
set_propagated_clock [all_clocks]
source flow/fathom_nx/balance.tcl

# The trunk routed on M5 and M6 reads faster than its placement estimate. In the first build with the trunk (commit
# 0d0b9ef) the estimate put every slice at 371.5 ps at SS and 235.5 ps at FF, and the routed layout read 346.2
# to 347.6 ps and 219.2 to 220.1 ps in flat timing, while the top's mean moved by under 1 ps at SS. The balance
# takes those differences off each slice's estimate. The top's own routed mean came out 1.3 ps and 15.2 ps later
# than its estimate at SS in the two builds with the trunk, since its leaf nets are routed on the stock layers, so
# the balance adds 10 ps at SS and 6 ps at FF to it. That centres both builds within the 15 ps bound at both corners.
set trunk_allowance {slow 25.0 fast 16.0}
set top_allowance {slow 10.0 fast 6.0}
proc slice_offsets {} {
  estimate_parasitics -placement
  set slow_top [expr {[mean_clock_arrival core_clk slow] + [dict get $::top_allowance slow]}]
  set fast_top [expr {[mean_clock_arrival core_clk fast] + [dict get $::top_allowance fast]}]
  set slow_allowance [dict get $::trunk_allowance slow]
  set fast_allowance [dict get $::trunk_allowance fast]
  return [lmap name $::slices {
    expr {([slice_arrival $name slow] - $slow_allowance - $slow_top +
           [slice_arrival $name fast] - $fast_allowance - $fast_top) / 2.0}
  }]
}
proc cfg_offset {} {
  return [expr {([mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow] +
                 [mean_clock_arrival cfg_clk fast] - [mean_clock_arrival core_clk fast]) / 2.0}]
}
proc report_balance {label} {
  set offsets [slice_offsets]
  set line [format "balance %s: slices %s ps against the top (mean of SS and FF)," $label \
    [join [lmap value $offsets {format %+.1f $value}] " "]]
  foreach corner {slow fast} {
    set top [expr {[mean_clock_arrival core_clk $corner] + [dict get $::top_allowance $corner]}]
    set allowance [dict get $::trunk_allowance $corner]
    append line [format " %s top %.1f ps slices %s" $corner $top \
      [join [lmap name $::slices {format %+.1f [expr {[slice_arrival $name $corner] - $allowance - $top}]}] " "]]
  }
  puts [append line [format ", cfg_clk %+.1f ps" [cfg_offset]]]
  return $offsets
}

# Coarse steps: a BUFx4 delay, about 24 ps at SS, in front of the register branch while the slices arrive late
# against the top, or in front of both slice branches while they arrive early. cfg_clk gets one in front of each of
# its roots while it arrives early against core_clk.
set step 12.0
for {set round 0} {$round < 24} {incr round} {
  set offset [mean_of [report_balance $round]]
  set changed 0
  if {$offset > $step} {
    add_delay [$block findInst clk_registers]
    set changed 1
  } elseif {$offset < -$step} {
    add_delay [$block findInst clk_north]
    add_delay [$block findInst clk_south]
    set changed 1
  }
  if {[cfg_offset] < -$step / 2.0} {
    foreach root $cfg_roots { add_delay $root }
    set changed 1
  }
  if {!$changed} break
}

# Fine steps: each knob of the trunk takes, in turn, the master of its ladder that leaves the smallest worst offset.
# Neighbouring masters of a ladder move the arrival by 8 ps or less at SS (measured on release 1.3's tree): the
# slice gates by 2 to 9 ps, the pair buffers by 2 to 7 ps, the register root by 1 to 7 ps and a delay buffer by 1
# to 4 ps. Each gate is trimmed on its own, so every slice's branch is set apart from its neighbour's.
proc driver_ahead {inst} {
  return [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
proc trim {inst masters cost_script} {
  set best ""
  set best_cost 1e9
  foreach name $masters {
    $inst swapMaster [$::db findMaster $name]
    set cost [uplevel #0 $cost_script]
    if {$cost < $best_cost - 0.05} {
      set best $name
      set best_cost $cost
    }
  }
  $inst swapMaster [$::db findMaster $best]
  puts [format "clock: %s is %s, worst offset %.1f ps" [$inst getName] $best $best_cost]
}
proc slice_cost {} {
  return [tcl::mathfunc::max {*}[lmap value [slice_offsets] {expr {abs($value)}}]]
}
proc cfg_cost {} {
  estimate_parasitics -placement
  return [expr {abs([cfg_offset])}]
}
set gate_ladder [lmap size {8DC 6p67DC 5p33DC 5 4 3} {format ICGx%s_ASAP7_75t_%s $size $logic_vt}]
set pair_ladder [lmap size {12f 16f 6f 10 12} {format BUFx%s_ASAP7_75t_%s $size $logic_vt}]
set root_ladder [lmap size {16f 12f 10 8} {format BUFx%s_ASAP7_75t_%s $size $logic_vt}]
set delay_ladder [lmap size {6f 3 5 2 8 4} {format BUFx%s_ASAP7_75t_%s $size $logic_vt}]

set register_root [$block findInst clk_registers]
set register_delay [driver_ahead $register_root]
if {[string match clk_delay_* [$register_delay getName]]} {
  trim $register_delay $delay_ladder slice_cost
}
trim $register_root $root_ladder slice_cost
foreach name {clk_north clk_south} { trim [$block findInst $name] $pair_ladder slice_cost }
foreach gate $gates { trim $gate $gate_ladder slice_cost }
foreach root $cfg_roots {
  set delay [driver_ahead $root]
  if {[string match clk_delay_* [$delay getName]]} { trim $delay $delay_ladder cfg_cost }
}
report_balance final

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc flow/fathom_nx/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both. The platform bars the hold buffers (HB), which serve here
# for scan inputs right behind the previous flop.
# Hold repair keeps 100 ps of setup slack, since the placement estimate here was 50 ps more hopeful than the
# routed layout on the dispatch table's enable. With less kept, the ready queues' 50 ps write hold put a buffer on
# the engine field's register output, ahead of that enable, and the path set the worst slack after routing.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
repair_timing -hold -setup_margin 100 -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_cts.odb

# REPORTS
set report $build/4_cts_timing.rpt
set file [open $report w]
puts $file [format "core_clk mean %.1f ps slow, %.1f ps fast" [mean_clock_arrival core_clk slow] \
  [mean_clock_arrival core_clk fast]]
puts $file [format "cfg_clk mean %.1f ps slow, %.1f ps fast" [mean_clock_arrival cfg_clk slow] \
  [mean_clock_arrival cfg_clk fast]]
foreach name $slices {
  puts $file [format "%s clock pin %.1f ps slow, %.1f ps fast, edge %.1f ps, registers %.1f ps slow, %.1f ps fast" \
    $name [pin_arrival $name/core_clk slow] [pin_arrival $name/core_clk fast] \
    [get_property [get_pins $name/core_clk] slew_max] [slice_arrival $name slow] [slice_arrival $name fast]]
}
close $file
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
