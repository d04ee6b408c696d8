read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set pad 16.0                    ;# side of a bump pad

# SUPPLY PINS AT THE BUMPS
# The grid makes every M9 strap a supply pin. In the abstract each bump gets one port instead, made of the strap
# lengths of its net that lie under its pad, so the chip joins the block at its bumps only. The database is
# changed in memory alone.
foreach net {VDD VDD_X VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

set file [open $::env(BUMP_TABLE)]
set lines [split [read -nonewline $file] \n]
close $file
set bumps 0
foreach line $lines {
  if {[string match "#*" $line] || [string match "bump,*" $line]} continue
  if {![regexp {^(\w+),(VDD|VDD_X|VSS),([0-9.]+),([0-9.]+),} $line -> name net x y]} {
    error "abstract: unreadable bump line '$line'"
  }
  set west [expr {round(($x - $pad / 2) * $dbu)}]
  set east [expr {round(($x + $pad / 2) * $dbu)}]
  set south [expr {round(($y - $pad / 2) * $dbu)}]
  set north [expr {round(($y + $pad / 2) * $dbu)}]
  set pin [odb::dbBPin_create [$block findBTerm $net]]
  $pin setPlacementStatus FIRM
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      if {[$box xMin] < $west || [$box xMax] > $east} continue
      if {[$box yMax] <= $south || [$box yMin] >= $north} continue
      odb::dbBox_create $pin $m9 [$box xMin] [expr {max([$box yMin], $south)}] [$box xMax] \
        [expr {min([$box yMax], $north)}]
      incr straps
    }
  }
  if {$straps == 0} {
    error "abstract: bump $name ($net) has no M9 strap of its net under its pad"
  }
  puts "abstract: bump $name $net $straps straps"
  incr bumps
}
if {$bumps == 0} {
  error "abstract: no bump in $::env(BUMP_TABLE)"
}

# ABSTRACT
# Every layer that the block uses is blocked over its whole area.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
