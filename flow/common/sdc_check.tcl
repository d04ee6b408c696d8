source flow/common/settings.tcl

set corner $::env(CORNER)
set plain $::env(PLAIN_SDC)
suppress_msg 1212

# HAND-OFF VIEWS OF ONE CORNER
foreach tag $vt_tags {
  foreach lib [cell_libs $tag [dict get $view_corners $corner]] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Fill and tap cells have no timing view and become black boxes, which is harmless. Any other missing cell stops.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} message]
set messages [sta::redirect_string_end]
if {$failed} {
  error "sdc_check: $::env(NETLIST) does not link: $message"
}
foreach {line cell} [regexp -all -inline -line {^Warning.* module (\S+) not found.*$} $messages] {
  if {![regexp {^(FILLER|TAPCELL)} $cell]} {
    error "sdc_check: $line"
  }
}
read_spef $::env(SPEF)

# NO OTHER FILE
set file [open $plain]
set text [read $file]
close $file
if {[regexp -line {^(.*[ \t\[;])?(source|read_sdc|include)[ \t].*$} $text line]} {
  error "sdc_check: $plain reads another file: $line"
}

# READ WITHOUT WARNING
# Where a name matches nothing, OpenSTA may only warn and drop the constraint, so any message fails the check.
sta::redirect_string_begin
set failed [catch {read_sdc $plain} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "sdc_check: $plain does not read: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  error "sdc_check: $plain reads with a message: $line"
}

# SAME SLACK AS THE COMMITTED SDC
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set file [open $::env(COMMITTED_SLACK)]
set committed [string trim [read $file]]
close $file
if {![regexp {^setup (\S+) hold (\S+)$} $committed -> committed_setup committed_hold]} {
  error "sdc_check: unreadable slack record '$committed' in $::env(COMMITTED_SLACK)"
}
set result "$::env(DESIGN) $::env(MODE) $corner: committed SDC setup $committed_setup hold $committed_hold ps,\
  plain SDC setup $setup hold $hold ps"
if {$setup ne $committed_setup || $hold ne $committed_hold} {
  error "sdc_check: slack differs, $result"
}
set file [open $::env(OUTPUT_REPORT) w]
puts $file $result
close $file
puts "sdc_check: $result"
