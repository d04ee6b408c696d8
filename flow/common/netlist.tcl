read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# Slices sit on the switched rail VDD_X, every other cell on VDD, and all share VSS. The netlist writer copies
# whatever the database holds, so a supply pin on another net or on none stops the stage.
set counts [dict create]
foreach inst [$block getInsts] {
  set power [expr {[[$inst getMaster] getName] eq "nx_slice" ? "VDD_X" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [expr {$type eq "POWER" ? $power : "VSS"}]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $expected} {
      error "netlist: [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $expected"
    }
    dict incr counts $found
  }
}
dict for {net count} $counts {
  if {[$block findBTerm $net] eq "NULL"} {
    error "netlist: $net has $count supply pins and no port"
  }
  puts "netlist: $net $count supply pins"
}

write_verilog -include_pwr_gnd $::env(OUTPUT_NETLIST)
