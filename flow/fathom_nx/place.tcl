source flow/fathom_nx/setup.tcl

read_db $build/2_floorplan.odb
read_sdc flow/fathom_nx/flow.sdc
apply_dont_use
set_parasitic_rc

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VALUE-WRITE REGISTERS
# Each slice's value-write registers stand at the east edge beside that slice, next to their pins, so no value bit
# crosses a channel. The band is as wide as the space east of the queue register files. The detailed placer keeps
# every other cell out of it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(6.48 * $dbu)}]
foreach index {0 1 2 3} {
  set slice [[$block findInst u_slice$index] getBBox]
  set region [odb::dbRegion_create $block vw_region_$index]
  odb::dbBox_create $region [expr {[$core xMax] - $band}] [$slice yMin] [$core xMax] [$slice yMax]
  set group [odb::dbGroup_create $region vw_group_$index]
  foreach inst [$block getInsts] {
    if {[string match "vw${index}_*_reg" [$inst getName]]} { $group addInst $inst }
  }
}

# FIRE MERGE
# The merge's registers and the logic that feeds only them are held in one region just north of dispatch table 0,
# beside its address pins and the lookup. Left free, the placer spread the four FIFOs from y = 47 to 187 um beside
# their slices, and the select nets from the count registers ran up to 146 um along the column. The write paths
# from the slices are register to register and take the long wires instead.
set region [odb::dbRegion_create $block fire_merge_region]
odb::dbBox_create $region [expr {round(133.0 * $dbu)}] [expr {round(165.6 * $dbu)}] \
  [expr {round(151.0 * $dbu)}] [expr {round(179.6 * $dbu)}]
set group [odb::dbGroup_create $region fire_merge_group]
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_fire_merge.*" [$inst getName]]} { dict set members $inst 1 }
}
set registers [dict size $members]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        if {[string match "*u_clamp.data_in*" [$net getName]]} { set inside 0; break }
        continue
      }
      if {[llength [$net getBTerms]]} { set inside 0; break }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        incr loads
        if {![dict exists $members [$load getInst]]} { set inside 0; break }
      }
      if {!$inside} break
    }
    if {$inside && $loads} {
      dict set members $inst 1
      set grown 1
    }
  }
}
set member_area 0.0
foreach inst [dict keys $members] {
  $group addInst $inst
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "place: fire merge region holds %d registers and %d gates, %.1f um2 in 252 um2" \
  $registers [expr {[dict size $members] - $registers}] $member_area]

# TOKEN READY CLAMPS
# Each tok_ready clamp stands in the west strip level with its pin. Its enable comes from its own copy of the
# fire-side isolation register beside the sequencer, so one wire with one load crosses the die. Left to the placer,
# the clamp was drawn toward the register and stood 140 um from its pin; a copy placed in the strip instead drew a
# register leaf across the slices and spread the tree's arrivals by 150 ps.
set slice_west [[[$block findInst u_slice0] getBBox] xMin]
foreach index {0 1 2 3} {
  set output_buffer [[[[$block findBTerm tok${index}_ready] getNet] getFirstOutput] getInst]
  set clamp [[[[$output_buffer findITerm A] getNet] getFirstOutput] getInst]
  set inputs [lmap iterm [$clamp getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
  set enable [lsearch -exact -inline $inputs "iso_enable_ready\\\[$index\\\]"]
  if {$enable eq ""} {
    error "place: the driver of tok${index}_ready, [$clamp getName], is not its clamp"
  }
  set pin [[$block findInst u_slice$index] findITerm tok_ready]
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set x [expr {([$core xMin] + $slice_west - [[$clamp getMaster] getWidth]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    $clamp setOrient [$row getOrient]
    $clamp setLocation $x [$row_box yMin]
    $clamp setPlacementStatus FIRM
    puts "place: tok${index}_ready clamp [$clamp getName] at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]"
    break
  }
  if {[$clamp getPlacementStatus] ne "FIRM"} {
    error "place: no row in the west strip beside slice $index"
  }
}

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -skip_io

# SCAN MODE INPUT
# buffer_ports leaves out inputs under case analysis. scan_mode's pin on the south edge then drove a 170 um net to
# the sequencer at the north end itself, and its far end read 346 ps of slew against 320 at sign-off. It gets an
# input buffer beside its pin like every other input, placed after global placement. The net behind it is
# constant under case analysis, so repair never sees its slew: a BUFx2 there left 367 ps at the far end (4 kohm and
# 36 fF of wire), and the buffer is the strongest of the library.
set port [$block findBTerm scan_mode]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found pin_x pin_y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] input_scan_mode]
set inner [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $inner
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $inner
proc row_near {block x y} {
  set nearest ""
  set best 1e12
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    set distance [expr {abs([$row_box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $row
    }
  }
  return $nearest
}
set nearest [row_near $block $pin_x $pin_y]
if {$nearest eq ""} {
  error "place: no row beside the scan_mode pin"
}
set row_box [$nearest getBBox]
set site [[$nearest getSite] getWidth]
$buffer setOrient [$nearest getOrient]
$buffer setLocation [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
$buffer setPlacementStatus PLACED
puts "place: scan_mode buffered beside its pin at [expr {[lindex [$buffer getLocation] 0] / double($dbu)}]"

# The buffered net still runs 170 um to the sequencer, and a route that left the upper layers read 355 ps of slew
# there against 320. A repeater halfway between the input buffer and its loads halves the wire that each stage
# drives.
set loads {}
foreach iterm [$inner getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set load_y 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  set load_y [expr {$load_y + $y}]
}
set middle_y [expr {($load_y / [llength $loads] + [$row_box yMin]) / 2}]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] repeat_scan_mode]
set repeated [odb::dbNet_create $block scan_mode_repeated]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $repeated
}
[$repeater findITerm A] connect $inner
[$repeater findITerm Y] connect $repeated
set middle_row [row_near $block $pin_x $middle_y]
set row_box [$middle_row getBBox]
$repeater setOrient [$middle_row getOrient]
$repeater setLocation [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
$repeater setPlacementStatus PLACED
puts "place: scan_mode repeated at [expr {[$row_box yMin] / double($dbu)}] for [llength $loads] loads"

# SLICE SCAN ENABLE AND RESET
# Each slice's scan_en pin lies mid-width on its south edge. On one net, the global router's first tree ran a
# trunk across the slices, where the top has only M7, and took most of its extra rounds to move it off. The slice
# reset reaches the four rst_n pins on the slices' east edges from one inverter, and its 190 um net read 320.5 ps
# of slew against 320 at sign-off. Each slice gets a buffer of its own for each of the two pins in the east column:
# for scan_en level with the channel or margin below the slice, so each branch runs along that channel, and for
# rst_n level with the pin.
set row_height 0.27
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set box [$slice getBBox]
  set below [expr {$index == 3 ? [$core yMin] : [[[$block findInst u_slice[expr {$index + 1}]] getBBox] yMax]}]
  set x [expr {[$box xMax] + round(2.0 * $dbu)}]
  foreach pin_name {scan_en rst_n} {
    set pin [$slice findITerm $pin_name]
    if {$pin_name eq "scan_en"} {
      set y [expr {($below + [$box yMin]) / 2.0}]
    } else {
      set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0}]
    }
    set y [expr {round(floor($y / $dbu / $row_height) * $row_height * $dbu)}]
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master ${pin_name}_buffer$index]
    set branch [odb::dbNet_create $block ${pin_name}_slice$index]
    $pin disconnect
    $pin connect $branch
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# SLICE OUTPUT BUFFERS
# A slice output pin is weak (273 ps of slew into 41 fF), and repair can neither size it nor see a detour, since it
# judges a net by its Steiner length. Slice 1's cfg_rdata[20] reached its merge gate 68 um to the south, read
# 100 ps at placement, and was routed over 203 um around the column, where it read 335 ps against 320 at
# sign-off. Every slice output net with a load more than 40 um from its pin gets a buffer just outside the pin,
# so the pin drives a short stub and repair sees the long wire from a library cell. Only pins on the east edge
# qualify, because the channels below the slices take no cells and a buffer for a south pin was legalized into
# the west strip, 55 um from its pin.
set far_limit [expr {round(40.0 * $dbu)}]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set output_buffers 0
set step [expr {round(1.0 * $dbu)}]
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set box [$slice getBBox]
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set farthest 0
    foreach load [$net getITerms] {
      if {$load eq $pin || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$farthest <= $far_limit || $pin_x < [$box xMax] - $step} continue

    set x [expr {[$box xMax] + $step}]
    set y [expr {round(floor($pin_y / $dbu / $row_height) * $row_height * $dbu)}]
    set buffer [odb::dbInst_create $block $output_master slice_output_buffer$output_buffers]
    set stub [odb::dbNet_create $block slice_output_stub$output_buffers]
    $pin disconnect
    $pin connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr output_buffers
  }
}
puts "place: $output_buffers slice output nets buffered at their pins"

# FIRE CLAMP ENABLE
# The fire-side clamp enable reaches about 300 clamps beside the four slices, each slice's scan_out clamp among
# them. Left to synthesis and repair, its buffer tree ran south and back north, and the enable reached slice 0's
# scan_out clamp 290 ps after its register. The synthesized buffers are taken out, the scan-mode mux drives
# iso_enable_fire alone, and each slice gets a buffer of its own in the column at mid-height. That buffer takes
# the clamps within the slice's height and half of each channel beside it, and repair builds the rest of each
# branch.
proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}
set enable_net [$block findNet iso_enable_fire]
if {$enable_net eq "NULL"} {
  error "place: no net iso_enable_fire"
}
set root_net $enable_net
while {[is_buffer [[$root_net getFirstOutput] getInst]]} {
  set root_net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
}
set mux [[$root_net getFirstOutput] getInst]
set tree_buffers {}
set tree_nets [list $root_net]
set enable_loads {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend tree_buffers $inst
      lappend tree_nets [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach inst $tree_buffers {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  if {$net ne $enable_net} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
  }
}
[$mux findITerm Y] connect $enable_net
set bands {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  lappend bands [list $index [$box yMin] [$box yMax] [$box xMax]]
}
set enable_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach band $bands {
  lassign $band index bottom top east
  set buffer [odb::dbInst_create $block $enable_master clamp_enable_buffer$index]
  set branch [odb::dbNet_create $block clamp_enable_slice$index]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $branch
  set y [expr {round(floor(($bottom + $top) / 2.0 / $dbu / $row_height) * $row_height * $dbu)}]
  $buffer setLocation [expr {$east + round(4.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  dict set enable_branch $index $branch
}
foreach iterm $enable_loads {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach band $bands {
    lassign $band index bottom top east
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} { $iterm disconnect }
  $iterm connect [dict get $enable_branch $nearest]
}
puts "place: [llength $enable_loads] clamp enable loads on four slice buffers, [llength $tree_buffers] buffers removed"
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"

# SLICE SCAN INPUTS
# The slice's view times scan_in at an ideal edge, and a hold buffer stands right behind the pin inside the slice.
# In release 1.1 the port's BUFx2 drove slice 1's pin with a 97 ps edge, the hold buffer then took 121 ps, and
# flat timing at 1 GHz missed setup by 0.5 ps on that path, which the top's own timing saw at +57 ps. The buffer
# that drives each slice's scan_in is made a BUFx6f.
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
foreach index {0 1 2 3} {
  set net [[[$block findInst u_slice$index] findITerm scan_in] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![is_buffer $driver]} {
    error "place: slice $index's scan_in is driven by [$driver getName], not a buffer"
  }
  $driver swapMaster $strong_buffer
  puts "place: [$driver getName] drives u_slice$index/scan_in as BUFx6f"
}
estimate_parasitics -placement

# SPARE CELLS
# The clusters nearest to the configuration registers also hold two hold-delay cells, since a metal-only change
# can add no delay. The platform's dont_use list bars HB4xp67, but it binds only the cells that repair chooses, and
# the spares are created by name. They are RVT like the hold cells that repair inserts.
source flow/common/spares.tcl
insert_spares -vt $logic_vt -tie $tie_low -hold_master HB4xp67_ASAP7_75t_$quiet_vt \
  -hold_near {u_cfg_regs.* axi_* request_* core_ack* core_read_data* core_response*}

# DETAILED PLACEMENT
# No mirroring pass follows. optimize_mirroring breaks ties between equal flips in memory order, so two runs of
# the same input differed in a few flops' orientation, and the routes after them differed too.
detailed_placement
fix_spares

# TILE LINES
# The detailed router's workers end on the global router's tile lines, every 0.57 um from the die origin, and a
# wire of a net that is not routed again may end on such a line. Where a pin's M2 bar reaches less than one M3
# pitch past the line, the worker on that side holds the pin but none of its access points and stops with
# DRT-1231. The scan flop disp_data[48]_reg stood with its SE bar 5 nm past a line in one ECO round. Every cell
# with such a bar moves by the fewest sites that clear it, within its row and its region.
set tile [expr {round(0.57 * $dbu)}]
set clearance [expr {round(0.036 * $dbu)}]
proc m2_bars {inst} {
  set bars {}
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
        if {$mirrored} {
          lappend bars [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
        } else {
          lappend bars [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $bars
}
proc on_tile_line {bars x} {
  foreach bar $bars {
    lassign $bar low high
    set low [expr {$x + $low}]
    set high [expr {$x + $high}]
    set first [expr {(($low + $::tile - 1) / $::tile) * $::tile}]
    set last [expr {($high / $::tile) * $::tile}]
    if {$first < $high && $first - $low < $::clearance} { return 1 }
    if {$last > $low && $high - $last < $::clearance} { return 1 }
  }
  return 0
}
set rows_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict lappend rows_by_y [lindex [$inst getLocation] 1] $inst
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend region_boxes [list $region $box] }
}
set moved 0
set stuck {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set bars [m2_bars $inst]
  if {![llength $bars]} continue
  lassign [$inst getLocation] x y
  if {![on_tile_line $bars $x]} continue
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set group [$inst getGroup]
  set own_region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  set placed 0
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set new_x [expr {$x + $step * $site}]
    if {[on_tile_line $bars $new_x]} continue
    set clear 1
    foreach other [dict get $rows_by_y $y] {
      if {$other eq $inst} continue
      set other_x [lindex [$other getLocation] 0]
      if {$new_x < $other_x + [[$other getMaster] getWidth] && $other_x < $new_x + $width} { set clear 0; break }
    }
    if {!$clear} continue
    set inside_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && $new_x >= [$row_box xMin] && $new_x + $width <= [$row_box xMax]} { set inside_row 1 }
    }
    if {!$inside_row} continue
    # A cell of a region stays wholly inside it, and any other cell stays out of every region.
    set inside [expr {$own_region eq "NULL"}]
    foreach entry $region_boxes {
      lassign $entry region box
      if {$region eq $own_region} {
        if {$new_x >= [$box xMin] && $new_x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
          set inside 1
        }
      } elseif {$new_x < [$box xMax] && [$box xMin] < $new_x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
        set clear 0
        break
      }
    }
    if {!$clear || !$inside} continue
    $inst setLocation $new_x $y
    incr moved
    set placed 1
    break
  }
  if {!$placed} { lappend stuck [$inst getName] }
}
puts "place: $moved cells moved off the router's tile lines, [llength $stuck] left on them"
foreach name $stuck { puts "place: [string map {\\ {}} $name] keeps an M2 pin within one M3 pitch past a tile line" }

check_placement -verbose
estimate_parasitics -placement

write_db $build/3_place.odb
write_def $build/3_place.def

# REPORTS
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report $build/3_place_timing.rpt
set file [open $report w]
puts $file [format "cells %d (area %.1f um2, no taps or macros)" $cells $cell_area]
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
