# TARGETS
# From the specification, Floorplan (Outline, East column, Slices, west strip and channels, Pins, Layers) and
# Modes (scan chains). Lengths are in um.
set targets {
    nx_slice {
        utilization     {0.50 0.56}
        halo            1.0
        orient          {fakeregfile_128x64 MY fakeram7_128x64 MY}
        track_x         {fakeregfile_128x64 0 fakeram7_128x64 0}
        track_y         0.048
        pin_facing      {fakeregfile_128x64 east fakeram7_128x64 east}
        max_layer       M6
        supply_layers   {M7}
        clock_window    1.0
        chains          {scan_in scan_out}
        pin_sides {
            west  {170 {tok_*}}
            east  {309 {vw_* fire_* cfg_* run idle slice_id* core_clk rst_n}}
            south {3 {scan_*}}
        }
    }
    fathom_nx {
        aspect          {1.5 0.002}
        channel         12.0
        halo            1.0
        orient          {fakeram_256x64 MY fakeregfile_128x64 R0 nx_slice R0}
        track_x         {fakeram_256x64 0 fakeregfile_128x64 0 nx_slice 0.048}
        track_y         0.048
        pin_facing      {fakeram_256x64 east fakeregfile_128x64 west}
        max_layer       M7
        supply_layers   {M8 M9}
        chains          {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
                         scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
        slices          {u_slice0 u_slice1 u_slice2 u_slice3}
        column_macros   {fakeram_256x64 fakeregfile_128x64}
        north_pins      {axi_* core_clk cfg_clk core_rst_n cfg_rst_n pwr_*}
        south_pins      {scan_*}
    }
}

# The utilization target is 53% with three points either way. The outline was drawn from the synthesized area, and
# tie cells, port buffers and repair add a few percent after it, so drift below three points is expected. Beyond 56%
# the slice has lost the routing margin that 53% was chosen for, and below 50% the outline no longer follows from
# the area. Tap cells are physical only and are not counted.

set passed 0
set failed 0
set notes 0

proc result {ok item measured bound} {
    if {$ok} {
        incr ::passed
        set status PASS
    } else {
        incr ::failed
        set status FAIL
    }
    puts [format "%-4s  %-46s %-44s bound %s" $status [string map {\\ ""} $item] $measured $bound]
}

proc note {item text} {
    incr ::notes
    puts [format "%-4s  %-46s %s" NOTE $item $text]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ports_matching {patterns} {
    set found {}
    foreach port [$::block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# Side of the die edge that a pin touches, and its position along that edge.
proc pin_place {port} {
    set pins [$port getBPins]
    if {![llength $pins]} {
        return {unplaced 0}
    }
    set box [[lindex $pins 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} {
        return [list west [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {[$box xMax] == [$die xMax]} {
        return [list east [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {[$box yMax] == [$die yMax]} {
        return [list north [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    if {[$box yMin] == [$die yMin]} {
        return [list south [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    return {inside 0}
}

# Every pin of a group on one side, with its position inside one of the allowed ranges.
proc check_pins {item ports side ranges} {
    if {![llength $ports]} {
        result 0 $item "no pins match" $side
        return
    }
    set low 1e9
    set high -1e9
    set wrong 0
    foreach port $ports {
        lassign [pin_place $port] pin_side position
        set inside 0
        foreach {range_low range_high} $ranges {
            if {$position >= $range_low - 1e-6 && $position <= $range_high + 1e-6} {
                set inside 1
            }
        }
        if {$pin_side ne $side || !$inside} {
            incr wrong
        }
        set low [expr {min($low, $position)}]
        set high [expr {max($high, $position)}]
    }
    set bound "$side,"
    foreach {range_low range_high} $ranges {
        append bound [format " %.2f to %.2f" $range_low $range_high]
    }
    set measured [format "%d pins, %d off, %.2f to %.2f" [llength $ports] $wrong $low $high]
    result [expr {$wrong == 0}] $item $measured $bound
    return [list $low $high]
}

# Loads reached from a net through buffers and inverters: scan inputs of flops and blocks, and scan outputs.
proc scan_sinks {net scan_outs {cells {^(BUF|INV|HB)}}} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$net getBTerms] {
            if {[$port getName] in $scan_outs} {
                lappend sinks [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "scan_in"} {
                    lappend sinks [list block $iterm]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp $cells [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Clock port behind a flop, through clock buffers, inverters and gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "too deep"
}

proc layer_name {level} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    return [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}

# OPEN
if {![info exists ::env(LEVEL)] || ![dict exists $targets $::env(LEVEL)]} {
    puts "ERROR LEVEL must be one of [dict keys $targets]"
    exit 2
}
set level $::env(LEVEL)
set limits [dict get $targets $level]
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "ERROR cannot read database '[expr {[info exists ::env(DB)] ? $::env(DB) : {}}]'"
    exit 2
}

if {[catch {
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        error "database holds no block $level"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "$level: [file normalize $::env(DB)]"
    puts "die [box_um $die], core [box_um $core]"

    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }
    set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
    set srams [lmap inst $macros {expr {[[$inst getMaster] getName] in [dict keys [dict get $limits pin_facing]] ? $inst : [continue]}}]

    # UTILIZATION
    if {[dict exists $limits utilization]} {
        set area 0.0
        foreach inst [concat $cells $macros] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set utilization [expr {$area / $core_area}]
        lassign [dict get $limits utilization] low high
        result [expr {$utilization >= $low && $utilization <= $high}] utilization \
            [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $area $core_area] \
            [format "%.0f to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]]
    }

    # OUTLINE AND SLICES
    if {[dict exists $limits aspect]} {
        lassign [dict get $limits aspect] aspect tolerance
        set ratio [expr {double([$die dy]) / [$die dx]}]
        result [expr {abs($ratio - $aspect) <= $tolerance}] "outline height/width" \
            [format "%.4f (%.3f x %.3f)" $ratio [um [$die dx]] [um [$die dy]]] \
            [format "%.3f +- %.3f, long edges west and east" $aspect $tolerance]
    }
    if {[dict exists $limits slices]} {
        set slices {}
        foreach name [dict get $limits slices] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                result 0 "slice $name" missing present
                continue
            }
            lappend slices $inst
        }
        set previous ""
        foreach inst $slices {
            set box [$inst getBBox]
            if {$previous ne ""} {
                set above [$previous getBBox]
                set channel [um [expr {[$above yMin] - [$box yMax]}]]
                set aligned [expr {[$above xMin] == [$box xMin]}]
                result [expr {$channel > 0 && $channel <= [dict get $limits channel] && $aligned}] \
                    "channel [$previous getName]/[$inst getName]" \
                    [format "%.2f, %s" $channel [expr {$aligned ? "west edges aligned" : "west edges differ"}]] \
                    [format "above 0 and at most %.1f, stacked north to south" [dict get $limits channel]]
            }
            set previous $inst
        }
    }

    # MACROS
    set site_width 0
    set row_height 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        break
    }
    if {!$row_height} {
        error "database has no rows"
    }
    set orients [dict get $limits orient]
    foreach inst $macros {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                          [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        result $inside "core $name" [box_um $box] "inside [box_um $core]"

        # Macro pins lie on their own M4 (and, for the slice, M5) tracks, so a macro origin must sit on the
        # routing track grid counted from the die origin, or the router finds no access point.
        set track_x [expr {round([dict get $limits track_x $master] * $::dbu)}]
        set track_y [expr {round([dict get $limits track_y] * $::dbu)}]
        set x_offset [expr {$track_x ? ([$box xMin] - [$die xMin]) % $track_x : 0}]
        set y_offset [expr {([$box yMin] - [$die yMin]) % $track_y}]
        result [expr {$x_offset == 0 && $y_offset == 0}] "grid $name" \
            [format "offset %.3f %.3f from the track grid" [um $x_offset] [um $y_offset]] \
            [format "0 0 on %.3f x %.3f" [um $track_x] [um $track_y]]

        if {![dict exists $orients $master]} {
            result 0 "orientation $name" "$master [$inst getOrient]" "a known macro"
            continue
        }
        set want [dict get $orients $master]
        set measured [$inst getOrient]
        set bound $want
        set ok [expr {$measured eq $want}]
        if {[dict exists $limits pin_facing $master]} {
            set signal_x {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin_box [$iterm getBBox]
                lappend signal_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            set west [llength [lmap x $signal_x {expr {$x < $center ? 1 : [continue]}}]]
            set facing [expr {$west > [llength $signal_x] / 2 ? "west" : "east"}]
            set wanted_facing [dict get $limits pin_facing $master]
            append measured ", pins $facing"
            append bound ", pins $wanted_facing"
            set ok [expr {$ok && $facing eq $wanted_facing}]
        }
        result $ok "orientation $name" $measured $bound
    }

    # KEEP-OUTS
    # The halo is held as a ring clear of rows, which is how the floorplan keeps cells off the SRAM pins.
    set halo [expr {round([dict get $limits halo] * $dbu)}]
    set off_grid 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {([$cell_box xMin] - [$core xMin]) % $site_width || ([$cell_box yMin] - [$core yMin]) % $row_height} {
            incr off_grid
        }
    }
    set legal [expr {$off_grid == 0}]
    if {!$legal} {
        note "halo cells" "not legalized yet ($off_grid cells off the site grid), so only rows are checked"
    }
    foreach inst $srams {
        set box [$inst getBBox]
        set gap 1e9
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set dx [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], 0)}]
            set dy [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
            set gap [expr {min($gap, max($dx, $dy))}]
        }
        if {!$legal} {
            result [expr {$gap >= $halo}] "halo [$inst getName]" [format "rows %.3f away" [um $gap]] \
                [format "at least %.3f" [um $halo]]
            continue
        }
        set intruders 0
        set ring_x0 [expr {[$box xMin] - $halo}]
        set ring_y0 [expr {[$box yMin] - $halo}]
        set ring_x1 [expr {[$box xMax] + $halo}]
        set ring_y1 [expr {[$box yMax] + $halo}]
        foreach cell $cells {
            if {[$cell getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > $ring_x0 && [$cell_box xMin] < $ring_x1 &&
                [$cell_box yMax] > $ring_y0 && [$cell_box yMin] < $ring_y1} {
                incr intruders
            }
        }
        result [expr {$gap >= $halo && $intruders == 0}] "halo [$inst getName]" \
            [format "rows %.3f away, %d cells inside" [um $gap] $intruders] \
            [format "at least %.3f, no cells" [um $halo]]
    }
    if {![llength $srams]} {
        note "halo" "no SRAM in the database"
    }

    # TOP SRAMS IN THE EAST COLUMN
    if {[dict exists $limits column_macros]} {
        set upper [[$block findInst [lindex [dict get $limits slices] 1]] getBBox]
        set lower [[$block findInst [lindex [dict get $limits slices] 2]] getBBox]
        set slice_east [$upper xMax]
        set band_low [$lower yMin]
        set band_high [$upper yMax]
        foreach inst $macros {
            if {[[$inst getMaster] getName] ni [dict get $limits column_macros]} continue
            set box [$inst getBBox]
            set ok [expr {[$box xMin] >= $slice_east && [$box xMax] <= [$core xMax] &&
                          [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
            result $ok "column [$inst getName]" [box_um $box] \
                [format "x %.2f to %.2f, y %.2f to %.2f" [um $slice_east] [um [$core xMax]] [um $band_low] [um $band_high]]
        }
    }

    # PINS
    set assigned {}
    if {[dict exists $limits pin_sides]} {
        set middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
        dict for {side group} [dict get $limits pin_sides] {
            lassign $group count patterns
            set ports [ports_matching $patterns]
            if {$side in {west east}} {
                set range [list [um [$core yMin]] [um [$core yMax]]]
            } else {
                set range [list [um [$core xMin]] [um [$core xMax]]]
            }
            check_pins "pins $side" $ports $side $range
            result [expr {[llength $ports] == $count}] "pin count $side" [llength $ports] $count
            lappend assigned {*}$ports
        }
        set window [dict get $limits clock_window]
        check_pins "pin core_clk" [ports_matching core_clk] east \
            [list [expr {$middle - $window}] [expr {$middle + $window}]]
    }
    if {[dict exists $limits slices]} {
        set first [[$block findInst [lindex [dict get $limits slices] 0]] getBBox]
        set west_strip [list [um [$core xMin]] [um [$first xMin]]]
        set east_column [list [um [$first xMax]] [um [$core xMax]]]
        set vw_spans {}
        foreach name [dict get $limits slices] index {0 1 2 3} {
            set box [[$block findInst $name] getBBox]
            set span [list [um [$box yMin]] [um [$box yMax]]]
            set ports [ports_matching "tok${index}_*"]
            check_pins "pins tok$index" $ports west $span
            lappend assigned {*}$ports
            set ports [ports_matching "vw${index}_*"]
            dict set vw_spans $index [check_pins "pins vw$index" $ports east $span]
            lappend assigned {*}$ports
        }
        set between [list [lindex [dict get $vw_spans 2] 1] [lindex [dict get $vw_spans 1] 0]]
        set ports [ports_matching {disp_* credit*}]
        lassign [check_pins "pins disp, credit" $ports east $between] low high
        set middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
        result [expr {$low <= $middle && $high >= $middle}] "pins disp, credit mid-height" \
            [format "%.2f to %.2f" $low $high] [format "spans %.2f" $middle]
        lappend assigned {*}$ports
        set ports [ports_matching [dict get $limits north_pins]]
        check_pins "pins north" $ports north [concat $west_strip $east_column]
        lappend assigned {*}$ports
        set ports [ports_matching [dict get $limits south_pins]]
        check_pins "pins south" $ports south $east_column
        lappend assigned {*}$ports
    }
    set stray [lmap port [ports_matching *] {expr {$port in $assigned ? [continue] : [$port getName]}}]
    result [expr {![llength $stray]}] "pins without a side" "[llength $stray] [lrange $stray 0 3]" 0

    # LAYERS
    set max_layer [layer_name [$block getMaxRoutingLayer]]
    set bound [dict get $limits max_layer]
    result [expr {$max_layer eq $bound}] "max routing layer" $max_layer $bound
    set bound_level [[[ord::get_db_tech] findLayer $bound] getRoutingLevel]
    set high_pins 0
    set top_layer ""
    set top_level 0
    foreach port [ports_matching *] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set pin_level [[$box getTechLayer] getRoutingLevel]
                if {$pin_level > $bound_level} {
                    incr high_pins
                }
                if {$pin_level > $top_level} {
                    set top_level $pin_level
                    set top_layer [[$box getTechLayer] getName]
                }
            }
        }
    }
    result [expr {$high_pins == 0}] "signal pin layers" "highest $top_layer, $high_pins above" "up to $bound"
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} continue
        set layers {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        set bound [dict get $limits supply_layers]
        set ok [expr {[llength $layers] > 0}]
        foreach layer $layers {
            if {$layer ni $bound} {
                set ok 0
            }
        }
        result $ok "supply pins [$port getName]" [expr {[llength $layers] ? $layers : "none"}] $bound
    }

    # SCAN FLOPS
    # Spare flip-flops are plain flops and stay off the chains.
    set flops {}
    set plain {}
    set spares 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            incr spares [regexp {^DFF} $master]
        } elseif {[string match SDF* $master]} {
            lappend flops $inst
        } elseif {[regexp {^(ASYNC_)?DFF|^DHL|^DLL} $master]} {
            lappend plain [$inst getName]
        }
    }
    result [expr {![llength $plain] && [llength $flops]}] "scan flops" \
        "[llength $flops] scan, $spares spare, [llength $plain] other [lrange $plain 0 1]" \
        "every flop a scan flop, spares aside"

    # SCAN CHAINS
    set stitched 0
    foreach inst $flops {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
    if {!$stitched} {
        note "scan chains" "not stitched yet, [llength $flops] scan inputs open"
    } else {
        set on_chain {}
        set scan_outs [lmap {scan_in scan_out} [dict get $limits chains] {set scan_out}]
        foreach {scan_in scan_out} [dict get $limits chains] {
            set port [$block findBTerm $scan_in]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                result 0 "chain $scan_in" "port missing or open" "to $scan_out"
                continue
            }
            set net [$port getNet]
            set length 0
            set clocks {}
            set through {}
            set end ""
            set cells {^(BUF|INV|HB)}
            while {$end eq ""} {
                set sinks [scan_sinks $net $scan_outs $cells]
                set cells {^(BUF|INV|HB)}
                if {[llength $sinks] != 1} {
                    set end "[llength $sinks] scan loads after $length flops"
                    break
                }
                lassign [lindex $sinks 0] kind object
                if {$kind eq "port"} {
                    set end $object
                } elseif {$kind eq "block"} {
                    set inst [$object getInst]
                    lappend through [$inst getName]
                    set net [[$inst findITerm scan_out] getNet]

                    # A slice's scan output passes its isolation clamp, an AND with the clamp enable.
                    set cells {^(BUF|INV|HB|AND2x)}
                } else {
                    if {[dict exists $on_chain [$object getName]]} {
                        set end "a loop at [$object getName]"
                        break
                    }
                    dict set on_chain [$object getName] 1
                    incr length
                    dict set clocks [clock_root [$object findITerm CLK]] 1
                    set net [[$object findITerm QN] getNet]
                }
                if {$net eq "NULL"} {
                    set end "an open output after $length flops"
                }
            }
            set clocks [dict keys $clocks]
            set ok [expr {$end eq $scan_out && [llength $clocks] + [llength $through] == 1}]
            set measured "ends at $end, $length flops"
            if {[llength $through]} {
                append measured ", through $through"
            }
            if {[llength $clocks]} {
                append measured ", clocks $clocks"
            }
            result $ok "chain $scan_in" $measured "to $scan_out on one clock"
        }
        set missed [expr {[llength $flops] - [dict size $on_chain]}]
        result [expr {$missed == 0}] "flops off every chain" $missed 0
    }
} message]} {
    puts "ERROR $message"
    incr failed
    puts "TOTAL $level: $passed pass, $failed fail, $notes note (stopped by an error)"
    exit 1
}

puts "TOTAL $level: $passed pass, $failed fail, $notes note"
exit [expr {$failed ? 1 : 0}]
