source flow/fathom_nx/setup.tcl
source flow/common/eco_route.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $input.odb
set_routing_layers -signal M2-M7 -clock M2-M7
apply_dont_use
set_parasitic_rc

# PARASITICS
# The routed parasitics come from a separate extraction session, since extraction here would drop the router's
# patches from the database that this stage edits.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}
read_sdc flow/fathom_nx/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}

# CLOCK BALANCE ON ROUTED PARASITICS
# The tree stage balances on estimates, and the top's own routed mean has come out from 4 ps earlier to 15 ps
# later than its estimate from build to build, while the slices came out as estimated. Here each slice is read
# against the top's registers from the routed parasitics, and the knobs of the trunk are trimmed by flavour: the
# register branch's delay buffers and root, the pair buffers and the slice gates in turn become RVT or stay LVT,
# whichever leaves the smaller worst offset over the slices and both corners. An RVT twin has the same outline and
# pins, so no wire changes. RVT moves a cell about three times as far at SS as at FF, so the trim mainly spreads
# the offsets around zero between the corners.
# This session reads the slices 4.8 ps (SS) and 3.8 ps (FF) later against the top than the flat timing of the
# same layout does (release 1.5, on all four slices within 0.1 ps), so those figures come off before the trim.
# The cause of the difference was not traced.
source flow/fathom_nx/balance.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set flat_bias {slow 4.8 fast 3.8}
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "nx_slice" ? [$inst getName] : [continue]}
}]]
proc slice_offsets {corner} {
  set top [expr {[mean_clock_arrival core_clk $corner] + [dict get $::flat_bias $corner]}]
  return [lmap name $::slices {expr {[slice_arrival $name $corner] - $top}}]
}
proc worst_offset {} {
  return [tcl::mathfunc::max {*}[lmap value [concat [slice_offsets slow] [slice_offsets fast]] {expr {abs($value)}}]]
}
proc report_offsets {label} {
  puts [format "eco: %s balance, slices %s ps at SS and %s ps at FF against the top" $label \
    [join [lmap value [slice_offsets slow] {format %+.1f $value}] " "] \
    [join [lmap value [slice_offsets fast] {format %+.1f $value}] " "]]
}
report_offsets routed
set knobs {}
set inst [$block findInst clk_registers]
while {[string match clk_delay_* [$inst getName]] || [$inst getName] eq "clk_registers"} {
  lappend knobs $inst
  set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
foreach name {clk_north clk_south} {
  lappend knobs [$block findInst $name]
}
foreach name $slices {
  lappend knobs [[[[[$block findInst $name] findITerm core_clk] getNet] getFirstOutput] getInst]
}
foreach inst $knobs {
  regsub {_[LR]$} [[$inst getMaster] getName] {} base
  set best ""
  set best_cost 1e9
  foreach flavour [list $logic_vt $quiet_vt] {
    $inst swapMaster [$db findMaster ${base}_$flavour]
    set cost [worst_offset]
    if {$cost < $best_cost - 0.05} {
      set best ${base}_$flavour
      set best_cost $cost
    }
  }
  $inst swapMaster [$db findMaster $best]
  puts [format "eco: %s is %s, worst offset %.1f ps" [$inst getName] $best $best_cost]
}
report_offsets trimmed

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Only cells that the repair adds or changes move. Their nets lose their wires and are routed again. Slew and
# capacitance keep a fifth of their limit, because the reroute took one net past the limit (320.3 ps). Setup is
# repaired to a margin of 30 ps, because the reroute of the changed nets costs what the repair cannot see (15 ps
# on the dispatch table's enable in one run, with 10 ps kept). Hold is repaired to 10 ps.
set setup_margin 30
set hold_margin 10
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations slew violations"
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_violations > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
  detailed_placement
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental

  route_eco $block ${output}_drc.rpt eco
}

write_db $output.odb
