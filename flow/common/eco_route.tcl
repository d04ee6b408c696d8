# The router can stop with DRT-1231 (a pin without an access point) on a net that kept its wires, once cells
# around it have moved. Every data net then loses its wires and is routed again on the same guides. The clock
# nets keep theirs: routed again, the south slices' clock pins arrived 30 ps later and their registers left the
# top's mean arrival by up to 51 ps.
proc route_eco {block drc_report stage} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1}]} {
    return
  }
  puts "$stage: detailed route stopped, every data net routed again"

  # CLOCK NETS
  # From each clock port of the level through its buffers, inverters and clock gates
  set clock_nets {}
  foreach name {core_clk cfg_clk} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      lappend clock_nets [$port getNet]
    }
  }
  for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach iterm [[lindex $clock_nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $clock_nets} {
            lappend clock_nets [$pin getNet]
          }
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && $net ni $clock_nets && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
