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
