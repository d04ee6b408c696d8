set block_dir [file dirname [info script]]
source $block_dir/../common/open.tcl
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
# Each SRAM clock pin gets a buffer of its own in place of the last two levels of the tree, driven from the branch
# above the nearest leaf buffer. An SRAM's clock pins load a buffer about ten times as much as a leaf's flops, and
# hung one level lower they arrived 70 ps after the flops, which the read path behind the arrival SRAMs and the hold
# repair at every SRAM input both paid for. The arrival SRAMs' read clock is taken one level further up still: the
# merge reads one of them and writes the other within the cycle, and their read addresses have over 300 ps to spare.
# SRAMs are taken in name order, so that the buffers' names do not depend on the handles' addresses.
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
        set tap [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
        if {[[$iterm getMTerm] getName] eq "rclk"} {
            set tap [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$logic_vt] \
            sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$tap findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {$x + 2000}] $y
        $buffer setPlacementStatus PLACED
        puts "clock: [$sram getName]/[[$iterm getMTerm] getName] on sram_clock_buffer_$index, from [$tap getName]'s input"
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

# REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at the fast one in the same pass.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# The platform bars every *xp* cell, the hold buffers (HB) among them. Each scan input sits right behind the
# previous flop, and in plain buffers its hold repair took about 1,600 cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$quiet_vt]
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin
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
