# SLICE INSERTION DELAY
# Each slice's registers must share the top registers' mean arrival, so each slice pin is reached earlier by the
# slice's own insertion delay. The slice's views give the mean arrival of its flip-flops for a range of edges at
# its clock pin, at the slow and at the fast corner, and the figure is read at the edge that the pin sees here. The
# middle of the Liberty's shortest and longest clock paths, used before, was 46 ps under the routed mean, because
# the arrival SRAMs' early clock sets the shortest path.
set insertion_tables {}
foreach {corner variable} {slow SLICE_INSERTION fast SLICE_INSERTION_FAST} {
  set table {}
  set file [open $::env($variable)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+) ([0-9.]+)$} $line -> slew arrival]} { error "balance: unparsed insertion line '$line'" }
    lappend table $slew $arrival
  }
  close $file
  if {[llength $table] < 4} { error "balance: the $corner slice insertion table has under two points" }
  dict set insertion_tables $corner $table
}
proc slice_insertion {corner slew} {
  set points [dict get $::insertion_tables $corner]
  set index 2
  while {$index < [llength $points] - 2 && $slew > [lindex $points $index]} { incr index 2 }
  lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] low_slew low high_slew high
  return [expr {$low + ($high - $low) * ($slew - $low_slew) / double($high_slew - $low_slew)}]
}

# SLICE ARRIVAL
# The edge at the pin is read once, at the slow corner, for both tables. The fast edge is about a third quicker,
# so the fast figure is about 2 ps high.
proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}
proc slice_arrival {name corner} {
  set slew [get_property [get_pins $name/core_clk] slew_max]
  return [expr {[pin_arrival $name/core_clk $corner] + [slice_insertion $corner $slew]}]
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
