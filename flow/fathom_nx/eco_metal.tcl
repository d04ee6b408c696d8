source flow/fathom_nx/setup.tcl
source flow/fathom_nx/eco_route.tcl

# BASE
# Release 1.2's routed top is read and never written.
set base $::env(ECO_BASE)
set output $::env(ECO_OUTPUT)
read_db $base.odb

# The layers and adjustments of the base's own routing, clock nets included
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
set_macro_extension 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco_metal: no register $name in the base" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_metal: [$inst getName]/$pin is on no net" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco_metal: net [$net getName] has no driving cell"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# LOGIC OF EXISTING NETS
# Nets inside the base's logic have generated names, so each one that the ECO reads is found by its function of
# named registers. A value is computed from the Liberty function of every cell between the registers and the net.
proc cell_function {master pin} {
  if {![info exists ::cell_functions($master/$pin)]} {
    set ::cell_functions($master/$pin) [[lindex [get_lib_pins */$master/$pin] 0] function]
  }
  return $::cell_functions($master/$pin)
}

proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} { return [dict get $values $name] }
  set output [driver $net]
  set inst [$output getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { error "reaches [$inst getName]" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $values]
    }
  }
  set function [cell_function [$master getName] [[$output getMTerm] getName]]
  regsub -all {\m([A-Z][A-Z0-9]*)\M} [string map {* && + ||} $function] {$pin(\1)} expression
  return [expr $expression]
}

# Nets from a list that carry the expected function of the registers' outputs, given as {variable instance ...}.
# A scan flop drives only QN, so each register's QN net takes the inverse of its variable.
proc nets_with_function {nets registers expected} {
  set variables [dict keys $registers]
  set outputs [lmap inst [dict values $registers] {[pin_net $inst QN] getName}]
  set matches {}
  foreach net $nets {
    set match 1
    for {set row 0} {$match && $row < (1 << [llength $variables])} {incr row} {
      set values {}
      set bits {}
      foreach output $outputs {
        set bit [expr {($row >> [llength $bits]) & 1}]
        lappend bits $bit
        dict set values $output [expr {!$bit}]
      }
      if {[catch {net_value $net $values} value] || $value != [apply [list $variables "expr {$expected}"] {*}$bits]} {
        set match 0
      }
    }
    if {$match} { lappend matches $net }
  }
  return $matches
}

# Nets of the logic cone behind a pin, as far as depth cells back
proc cone {iterm depth} {
  set nets {}
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net in $nets} continue
      lappend nets $net
      set inst [[driver $net] getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set front $next
  }
  return $nets
}

# Nets that a register's QN reaches through buffers, hold cells and inverters
proc buffer_tree {inst} {
  set nets [list [pin_net $inst QN]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
      if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

# REGISTERS
set queue_full {}
for {set engine 0} {$engine < 16} {incr engine} {
  dict set queue_full $engine [register "u_ready_queues.queue_full\[$engine\]_reg"]
}
set pwr_lost [register u_cfg_regs.pwr_lost_reg]
set select2 [register {request_control_select[2]_reg}]
# Synthesis names the register of request_write_data[1] after credit_write_value[1], which it drives.
set write_data1 [register {credit_write_value[1]_reg}]
set control_registers [dict create \
  busy [register core_active_reg] ack [register core_ack_reg] step0 [register {u_cfg_regs.step[0]_reg}] \
  step1 [register {u_cfg_regs.step[1]_reg}] step2 [register {u_cfg_regs.step[2]_reg}] \
  write [register request_write_reg] control [register request_control_reg]]
set read_registers [dict create \
  start [register start_reg] state1 [register {power_state[1]_reg}] flushed1 [register {u_cfg_regs.flushed[1]_reg}] \
  select0 [register {request_control_select[0]_reg}] select1 [register {request_control_select[1]_reg}] \
  select3 [register {request_control_select[3]_reg}]]
set read_data1 [register {core_read_data[1]_reg}]

# SIGNALS READ BY THE ECO
# Each signal is one net, or a list of nets that carry it, of which the one nearest to the spare is tapped.
set signals [dict create flag_clock [pin_net $pwr_lost CLK] select2_low [pin_net $select2 QN]]
dict for {engine inst} $queue_full {
  dict set signals full_low_$engine [pin_net $inst QN]
}

set write_data1_tree [buffer_tree $write_data1]
dict set signals write_data1_low [nets_with_function $write_data1_tree [list data $write_data1] {!$data}]
set reset_tree [buffer_tree [register core_reset_reg]]
dict set signals not_reset [nets_with_function $reset_tree [list reset [register core_reset_reg]] {!$reset}]

# Low while an access in its first step writes a control register: the term that the clear of ERROR.pwr_lost
# shares with the other control register writes.
dict set signals control_write_low [nets_with_function [cone [$pwr_lost findITerm D] 6] $control_registers \
  {!($busy && !$ack && !$step0 && !$step1 && !$step2 && $write && $control)}]

# Low when the control registers selected for a read have bit 1 set, that is START.start, STATUS.power_state[1] or
# FLUSHED.count[1]. The ERROR read term joins the read mux here, on the register branch ahead of the last gate of
# core_read_data[1], where the slice and table read data do not pass.
set control_read_low [nets_with_function [cone [$read_data1 findITerm D] 6] $read_registers \
  {!($start && $select0 || $state1 && $select1 || $flushed1 && $select3)}]
if {[llength $control_read_low] != 1 || [llength [[lindex $control_read_low 0] getITerms]] != 2} {
  error "eco_metal: [llength $control_read_low] nets carry the control read term of core_read_data\[1\],\
    one with one load is needed"
}
set control_read_low [lindex $control_read_low 0]
dict set signals control_read_low $control_read_low

dict for {name nets} $signals {
  if {![llength $nets]} { error "eco_metal: no net carries $name" }
  if {[llength $nets] > 6} {
    puts "eco_metal: $name on [llength $nets] nets of its buffer tree"
  } else {
    puts "eco_metal: $name on [join [lmap net $nets {$net getName}] {, }]"
  }
}

# BASE CELLS
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# SPARE CELLS
# Cells of every cluster by role, from their names (spare_<cluster>_<role>)
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> cluster role]} {
    dict lappend spares $role $inst
  }
}

# SPARE MAP
# Each row takes the free cell of its kind nearest to the named registers or signals, or else to the cells that
# drive its inputs, so the queue rows come in the order that gives the registers between the stacks the clusters
# there. Every new net is named eco_<signal>. Inputs that a row leaves out stay on the cluster's tie net.
# ERROR.queue_full is set while a queue holds 16 entries, and cleared by a write of ERROR with data bit 1 high in
# the same decoded condition as the clear of ERROR.pwr_lost. Set wins over clear, and core reset wins over both.
set spare_map {
  any_0_1      nand  -                          {A full_low_0 B full_low_1 Y any_0_1}
  any_10_11    nand  -                          {A full_low_10 B full_low_11 Y any_10_11}
  any_12_13    nand  -                          {A full_low_12 B full_low_13 Y any_12_13}
  any_2_3      nand  -                          {A full_low_2 B full_low_3 Y any_2_3}
  any_14_15    nand  -                          {A full_low_14 B full_low_15 Y any_14_15}
  any_4_5      nand  -                          {A full_low_4 B full_low_5 Y any_4_5}
  any_6_7      nand  -                          {A full_low_6 B full_low_7 Y any_6_7}
  any_8_9      nand  -                          {A full_low_8 B full_low_9 Y any_8_9}
  none_0_3     nor   -                          {A any_0_1 B any_2_3 Y none_0_3}
  none_4_7     nor   -                          {A any_4_5 B any_6_7 Y none_4_7}
  none_8_11    nor   -                          {A any_8_9 B any_10_11 Y none_8_11}
  none_12_15   nor   -                          {A any_12_13 B any_14_15 Y none_12_15}
  none_0_7     ao22  -                          {A1 none_0_3 A2 none_4_7 Y none_0_7}
  none_8_15    ao22  -                          {A1 none_8_11 A2 none_12_15 Y none_8_15}
  flag         dff   u_cfg_regs.pwr_lost_reg    {CLK flag_clock D flag_next QN flag_low}
  any_full     nand  {none_0_7 none_8_15 flag}  {A none_0_7 B none_8_15 Y any_full}
  select2      inv   flag                       {A select2_low Y select2}
  write_data1  inv   flag                       {A write_data1_low Y write_data1}
  clear_low    nand  flag                       {A select2 B write_data1 Y clear_low}
  clear        nor   flag                       {A control_write_low B clear_low Y clear}
  keep         nor   flag                       {A flag_low B clear Y keep}
  flag_next    ao22  flag                       {A1 not_reset A2 any_full B1 not_reset B2 keep Y flag_next}
  read_low     oa22  control_read_low           {A1 select2_low A2 flag_low B1 control_read_low Y read_low}
}

set kinds {nand {nand0 nand1} nor {nor0 nor1} inv {inv0 inv1} ao22 ao22 oa22 oa22 dff {dff0 dff1}}
set used {}
set placed {}
set touched {}

proc signal_point {name} {
  if {[dict exists $::placed $name]} { return [centre [dict get $::placed $name]] }
  set nets [dict get $::signals $name]
  if {[llength $nets] != 1} return
  return [centre [[driver [lindex $nets 0]] getInst]]
}

# Net of a signal at a spare's pin. A new signal gets its net on first use, and of several nets the one with a pin
# nearest to the spare is taken.
proc signal_net {name inst} {
  if {![dict exists $::signals $name]} {
    dict set ::signals $name [odb::dbNet_create $::block eco_$name]
  }
  set best ""
  foreach net [dict get $::signals $name] {
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] [centre $inst]]
      if {$best eq "" || $gap < $nearest} {
        set nearest $gap
        set best $net
      }
    }
    if {$best eq ""} { set best $net }
  }
  return $best
}

foreach {name kind near pins} $spare_map {
  set roles [dict get $kinds $kind]
  set master [[lindex [dict get $spares [lindex $roles 0]] 0] getMaster]

  # Where the cell should be
  set points {}
  if {$near eq "-"} {
    foreach {pin signal} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} { lappend points [signal_point $signal] }
    }
  } else {
    foreach item $near {
      if {[dict exists $signals $item] || [dict exists $placed $item]} {
        lappend points [signal_point $item]
      } else {
        lappend points [centre [register $item]]
      }
    }
  }
  set points [lsearch -all -inline -not $points {}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # Nearest free spare of the kind
  set inst ""
  foreach role $roles {
    foreach candidate [dict get $spares $role] {
      if {$candidate in $used} continue
      set gap [distance [centre $candidate] [list $x $y]]
      if {$inst eq "" || $gap < $nearest} {
        set nearest $gap
        set inst $candidate
      }
    }
  }
  if {$inst eq ""} { error "eco_metal: no free $kind for $name" }
  lappend used $inst
  dict set placed $name $inst
  $inst setDoNotTouch 0

  # Connections
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    set net [signal_net $signal $inst]
    $iterm connect $net
    dict set touched [$net getName] $net
    if {[$iterm isOutputSignal]} { dict set placed $signal $inst }
  }
  puts [format "eco_metal: %-12s %-14s %6.1f um from its place, %s" $name [$inst getName] $nearest \
    [join [lmap {pin signal} $pins {format "%s %s" $pin [[[$inst findITerm $pin] getNet] getName]}] {, }]]
}

# READ TERM
# The load of the control read term moves to the spare that adds the ERROR bit, so that net is split there.
set read_spare [dict get $placed read_low]
foreach iterm [$control_read_low getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $read_spare} continue
  $iterm disconnect
  $iterm connect [dict get $signals read_low]
  puts "eco_metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to eco_read_low"
}

# SUPPLY PINS
# A spare kept from repair before any global_connect has its supply pins on no net, since global_connect passes over
# a dont_touch cell. Release 1.2 connects them in placement. Should a base still have such pins, they are connected
# here with the spares released for it and kept again, and the stage stops if any pin is left open.
proc open_supply_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

set open_pins [open_supply_pins]
puts "eco_metal: [llength $open_pins] spare supply pins on no net in the base"
if {[llength $open_pins]} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set open_pins [open_supply_pins]
  if {[llength $open_pins]} {
    error "eco_metal: [llength $open_pins] spare supply pins still on no net, [lindex $open_pins 0] first"
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires.
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_metal: [llength $used] spares connected, [dict size $touched] nets changed, $rerouted of them had wires"
global_route -end_incremental

route_eco $block ${output}_drc.rpt eco_metal

# FROZEN CELLS
# A metal-only change keeps every cell of the base, fill included, with its master and place.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] ||
      [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco_metal: cell $name differs from the base"
    incr changed
  }
}
if {$changed || [dict size $base_cells] != [llength [$block getInsts]]} {
  error "eco_metal: $changed cells changed, [llength [$block getInsts]] cells against [dict size $base_cells]"
}

# DATABASE, DEF AND NETLIST
# All three are written in this session, and the parasitics in one of their own, because extraction drops the
# router's patches.
write_db $output.odb
write_def $output.def
write_verilog $output.v
