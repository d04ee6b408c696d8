set block_dir [file dirname [info script]]
source $block_dir/../common/open.tcl
source $block_dir/../common/scan.tcl
source $block_dir/setup.tcl

# SCAN FLOPS
# Flops take their scan size before the outline is drawn, so the utilization counts them.
swap_scan_flops scan_en

# OUTLINE
# At RTL freeze the outline was drawn from the scanned netlist, standard cells and SRAMs at 53% of a core twice as
# wide as it is tall. It is kept since, because the top's floorplan, channels and pins are built on it.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row_height 0.27
set core_width 104.814                         ;# 1,941 sites
set core_height 52.380                         ;# 194 rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells and macros %.1f um2, %.1f%% of the core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Tokens enter on the west edge. The east edge carries the fire, configuration and control ports on its southern
# part and the value write over the rest, with the clock at mid-height. Scan is on the south edge.
set core_top [expr {$core_margin + $core_height}]
set middle [expr {$die_height / 2}]
proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set west_pins [concat [bits tok_data 167 84] tok_valid tok_ready [bits tok_data 83 0]]
set value_pins [concat vw_valid [bits vw_data 152 0]]
set south_east_pins [concat fire_valid [bits fire_partition 6 0] fire_epoch fire_credit cfg_req cfg_we \
    [bits cfg_addr 7 0] [bits cfg_wdata 63 0] cfg_ack [bits cfg_rdata 63 0] run idle [bits slice_id 1 0] rst_n]

# The value-write bits are spread at equal steps over the M4 tracks from just above the control group to 2.5 um
# below the core's top, vw_valid lowest and vw_data[0] highest. At the top each bit then crosses the east column
# straight to its own pin, and beside slices 1 and 2 the SRAMs leave only M6 for that crossing. Packed at the
# minimum pitch, the bits of one slice needed more M6 tracks than the 15 um band over the SRAMs holds. The gap at
# the top edge leaves the top room for its dispatch pins at mid-height.
set value_low 16.5
set value_high [expr {$core_top - 2.5}]
set clock_keepout 0.5
set m4 [[ord::get_db_tech] findLayer M4]
set value_tracks {}
foreach y [[[ord::get_db_block] findTrackGrid $m4] getGridY] {
    set y [expr {$y / 1000.0}]
    if {$y < $value_low || $y > $value_high || abs($y - $middle) < $clock_keepout} continue
    lappend value_tracks $y
}
set step [expr {([llength $value_tracks] - 1) / double([llength $value_pins] - 1)}]
foreach name $value_pins index [lsearch -all $value_pins *] {
    set y [lindex $value_tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.084 0.024} -force_to_die_boundary
}

set_io_pin_constraint -group -order -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names core_clk -region right:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -group -order -pin_names $south_east_pins -region right:$core_margin-[expr {$value_low - 0.5}]
set_io_pin_constraint -group -order -pin_names {scan_in scan_en scan_out} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# MACROS
# The SRAMs stand in a row along the north edge of the western half, mirrored so that their pins, which sit on
# the west edge in M4, face east into a channel toward the scoreboard logic.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set register_files [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
set masks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? $inst : [continue]}}]

set x [expr {$core_margin + $macro_west}]
foreach inst [concat $register_files $masks] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    puts [format "macro %s at %.3f %.3f" [$inst getName] {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
    set x [expr {$x + $width + $macro_channel}]
}

# TAPS
# Rows are cut a halo's width around each SRAM, so no cell blocks its pins, and one row more above and below. The
# core grid stops at the SRAM grid's halo, and the follow-pin rail at that edge gets no via to the straps along the
# SRAM's width. A clock buffer in the row under the mask SRAM read 0.56% drop on VSS through 10 um of that rail.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

# POWER GRID
source $block_dir/pdn.tcl

# TIE CELLS
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_low/L] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_high/H] 0]

report_design_area
write_db $::env(OUTPUT_DB)
