set block_dir [file dirname [info script]]
source $block_dir/../common/open.tcl
source $block_dir/../common/scan.tcl
source $block_dir/setup.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# CLOCK WIRES
# The platform's clock RC is an average of all layers. The tree is routed on M5, whose resistance is far lower.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops. Their clock pins are
# taken off the clock net here and hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

# TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$logic_vt \
    -buf_list [list BUFx4_ASAP7_75t_$logic_vt BUFx8_ASAP7_75t_$logic_vt BUFx12_ASAP7_75t_$logic_vt] \
    -sink_clustering_enable -apply_ndr none

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed by a buffer that stands beside a tree buffer and
# shares that buffer's input or output net. Only the two-pin feed nets cross the SRAMs, so no tree net gains a load
# away from its own pins and the tree keeps the routes that its builder balanced. Hung straight on a branch net whose
# driver stands 30 um south of them, the SRAM buffers let the router chain them behind the branch's buffers in the
# channel between the arrival SRAMs once two of those buffers moved by half a micron. The mask SRAM's clock then came
# 18 ps later at FF and the branch's buffers spread by 16 ps instead of 6.
# The feed point sets each clock's depth. The mask SRAM's clock runs one buffer ahead of the flops, for the hold at its
# address inputs. The arrival SRAMs' write clock runs with the flops and their read clock two buffers ahead, because
# the merge reads one of them and writes the other within the cycle. The read feeds share the root buffer's input, so
# the clock pin carries three buffer inputs.
# SRAMs are taken in name order, so that the buffers' names do not depend on the handles' addresses.
# Feeds stand just east of the first M5 power strap east of their tree buffer. Beside the buffer, at the start of a
# row next to the arrival SRAMs, they drew their current through the same 5 um follow-pin stub as the branch buffer,
# and the slice's drop rose to 0.55% at it.
proc strap_east_of {x y} {
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "POWER"} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                if {[$wire yMin] > $y || [$wire yMax] < $y || [$wire xMin] <= $x} continue
                if {$best eq "" || [$wire xMin] < $best} {
                    set best [$wire xMin]
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock: no M5 power strap east of [expr {$x / 1000.0}] um"
    }
    return $best
}

set feed_points {clk {2 A} wclk {2 Y} rclk {3 A}}      ;# levels above the nearest leaf buffer, and the pin shared
set srams [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap iterm $sram_clocks {$iterm getInst}]]
set index 0
foreach sram $srams {
    foreach iterm $sram_clocks {
        if {[$iterm getInst] ne $sram} continue
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 1e12
        foreach inst [$block getInsts] {
            if {![string match clkbuf_leaf* [$inst getName]]} continue
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        lassign [dict get $feed_points [[$iterm getMTerm] getName]] levels pin
        set branch $nearest
        for {set level 0} {$level < $levels} {incr level} {
            set branch [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
        }
        set source [[$branch findITerm $pin] getNet]

        set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$logic_vt] \
            sram_clock_feed_$index]
        [$feed findITerm A] connect $source
        set source [odb::dbNet_create $block sram_feed_$index]
        $source setSigType CLOCK
        [$feed findITerm Y] connect $source
        lassign [$branch getLocation] branch_x branch_y
        $feed setLocation [expr {[strap_east_of $branch_x $branch_y] + 500}] $branch_y
        $feed setPlacementStatus PLACED

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$logic_vt] \
            sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {$x + 2000}] $y
        $buffer setPlacementStatus PLACED
        puts "clock: [$sram getName]/[[$iterm getMTerm] getName] on sram_clock_buffer_$index, from [$branch getName]/$pin"
        incr index
    }
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAIN
set first_flop [scan_chain_by_leaf scan_in scan_out 10.0]
estimate_parasitics -placement

# SCAN INPUT HOLD
# The top reaches scan_in from the tester's budget and across the die, so this input has the least setup slack of
# any slice input in the chip at 1 GHz. Its hold at the first flop is met here with plain buffers, about 30 ps each
# at SS, where hold repair would put a 136 ps HB4xp67. The 10 ps above the repair margin cover the routed wire.
set scan_si [get_pins [$first_flop getName]/SI]
set scan_delays 0
while {[get_property $scan_si slack_min] < $hold_margin + 10} {
    if {[incr scan_delays] > 4} { error "clock: scan_in hold at [$first_flop getName] not met with 4 buffers" }
    set si [$first_flop findITerm SI]
    set input [$si getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_buffer] scan_in_delay_$scan_delays]
    set output [odb::dbNet_create $block scan_in_delay_${scan_delays}_net]
    [$buffer findITerm A] connect $input
    $si disconnect
    $si connect $output
    [$buffer findITerm Y] connect $output
    lassign [$first_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}
puts [format "clock: scan_in reaches %s through %d delay buffers, hold slack %.1f ps" [$first_flop getName] \
    $scan_delays [get_property $scan_si slack_min]]

# PORT NETS
# Each input but the token port keeps its port buffer as the only load on its port net, so hold repair puts its
# delay cells behind that buffer. The Liberty's constraints are written for an ideal edge at the pin, and a
# hold-delay cell at the pin itself is slowed by the top's real edge: on scan_in it read 136 ps in the chip
# against 100 ps in the slice. The token inputs keep their delay cells at the pin. Behind the buffer those cells
# gave the 168 token inputs about 6 ps less minimum delay at FF, which the top has to make up in the west strip,
# where its VDD is thinnest.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    if {[string match tok_* [$bterm getName]]} continue
    [$bterm getNet] setDoNotTouch 1
}

# REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one in the same pass.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# The platform bars every *xp* cell, the hold buffers (HB) among them. Each scan input sits right behind the
# previous flop, and in plain buffers its hold repair took about 1,600 cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_min_period
foreach corner [dict keys $corners] {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -format slack_only -digits 1
    report_checks -corner $corner -path_delay min -format slack_only -digits 1
    report_tns -digits 1
    report_checks -corner $corner -path_delay max -format full_clock_expanded -digits 1 \
        > $::env(REPORT_DIR)/4_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -format full_clock_expanded -digits 1 \
        > $::env(REPORT_DIR)/4_cts_hold_$corner.rpt
}
report_design_area

write_db $::env(OUTPUT_DB)
