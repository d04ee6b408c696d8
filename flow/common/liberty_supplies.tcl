lassign $argv source target
set supplies [lrange $argv 2 end]

set file [open $source]
set liberty [read $file]
close $file

# SUPPLY PINS
# write_timing_model lists the block's supply ports as signal inputs without load. They become pg_pins, so the
# Liberty names the same supplies as the abstract and the power-aware netlist.
foreach supply $supplies {
  lassign [split $supply :] name type
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\\}"
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub -all $pattern $liberty $replacement liberty] != 1} {
    error "liberty_supplies: $source has no single input pin $name without load"
  }
}

# VOLTAGE MAP
# Power pins take the corner's nominal voltage, ground pins 0 V.
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*\n} $liberty line indent voltage]} {
  error "liberty_supplies: $source has no nom_voltage"
}
set map ""
foreach supply $supplies {
  lassign [split $supply :] name type
  set level [expr {$type eq "primary_ground" ? 0 : $voltage}]
  append map "${indent}voltage_map ($name, $level);\n"
}
set at [expr {[string first $line $liberty] + [string length $line]}]
set liberty [string range $liberty 0 [expr {$at - 1}]]$map[string range $liberty $at end]

set file [open $target.new w]
puts -nonewline $file $liberty
close $file
file rename -force $target.new $target
