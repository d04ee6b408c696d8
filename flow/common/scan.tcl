# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour, keeping its name and nets. Both have only QN,
# so the chains invert at every stage. Scan inputs stay open until the chain is stitched after placement.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt]} continue
        set scan_master [$db findMaster [dict get $::scan_flops $flop]_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr count
    }
    puts "swap_scan_flops: $count flops replaced"
    if {[llength [get_cells -quiet -filter "ref_name =~ DFF*"]]} {
        error "swap_scan_flops: flops without a scan twin remain"
    }
}

# SCAN CHAIN STITCH
# One chain, ordered by location in columns of alternating direction, so every scan wire is short. The chain
# never ends on a synchronizer's first stage, because the shift would then be judged as a crossing.
proc stitch_scan_chain {scan_in scan_out column_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 [lsort -index 2 $flops]]
    set flops [lsort -integer -index 0 $flops]
    if {[string match *meta* [lindex $flops end 2]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }

    set previous [$block findNet $scan_in]
    foreach flop $flops {
        set inst [lindex $flop 3]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The port moves to the last flop's output, and a tie cell left without loads goes.
    set out_term [$block findBTerm $scan_out]
    set tied_net [$out_term getNet]
    $out_term connect $previous
    if {[llength [$tied_net getITerms]] == 1 && ![llength [$tied_net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tied_net getITerms] 0] getInst]
        odb::dbNet_destroy $tied_net
    }
    puts "stitch_scan_chain: [llength $flops] flops from $scan_in to $scan_out"
}

# SCAN CHAIN ORDER BY CLOCK LEAF
# The chain is stitched by location before the tree exists, so most hops join flops of two leaves whose clocks
# differ by a few picoseconds, and every scan input right behind a flop of an earlier leaf needs a hold-delay cell.
# Once the tree is built the chain is stitched again leaf by leaf, the leaves and the flops in each leaf in columns
# of alternating direction, so only the hops between leaves cross a skew.
proc scan_chain_by_leaf {scan_in scan_out column_width} {
    set block [ord::get_db_block]

    # chain ends, past any port buffer
    set head [[$block findBTerm $scan_in] getNet]
    while {1} {
        set next NULL
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} break
        set head $next
    }
    set tail_term [$block findBTerm $scan_out]
    set tail_net [$tail_term getNet]
    set tail_load $tail_term
    set driver [$tail_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tail_load [[$driver getInst] findITerm A]
    }

    # flops grouped by the clock net at their pin
    set leaves {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        set clock [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        dict lappend leaves [$clock getName] [list $x $y [$inst getName] $inst]
    }
    set order {}
    dict for {leaf flops} $leaves {
        set xs [lmap flop $flops {lindex $flop 0}]
        set ys [lmap flop $flops {lindex $flop 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend order [list $x $y $leaf $flops]
    }
    set order [scan_serpentine $order $column_width]

    # first leaf: earliest clock
    # The port's own path into the first flop gets no hold-delay cell only if that flop's clock comes early, so the
    # leaf with the earliest arrival at any corner goes first and the others keep their serpentine order, so the
    # chain keeps its end. A chain that ended on a register without reset put an unknown value on scan_out in the
    # power-cycle simulation.
    set first 0
    set earliest 1e9
    foreach leaf $order index [lsearch -all $order *] {
        set pin [get_pins [lindex $leaf 3 0 2]/CLK]
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival < $earliest} {
            set earliest $arrival
            set first $index
        }
    }
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    set chain {}
    foreach leaf $order {
        lappend chain {*}[lmap flop [scan_serpentine [lindex $leaf 3] $column_width] {lindex $flop 3}]
    }
    if {[string match *meta* [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
    }

    # stitch again, and drop buffers that fed only scan inputs
    set old_nets {}
    foreach inst $chain {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    $tail_load disconnect
    set previous $head
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail_load connect $previous
    set removed 0
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts [format "scan_chain_by_leaf: %d flops on %d leaves from %s (clock %.1f ps), %d scan buffers removed" \
        [llength $chain] [dict size $leaves] [[lindex $chain 0] getName] $earliest $removed]
    return [lindex $chain 0]
}

# Points {x y name ...} in columns of column_width, alternately up and down.
proc scan_serpentine {points column_width} {
    set keyed {}
    foreach point $points {
        lassign $point x y name
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $name $point]
    }
    set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# SCAN ENABLE TREE
# The enable reaches every scan flop. Left to repair_design it becomes a string of slew buffers in series, so
# it is built here as a tree of buffers by recursive bisection of the flops' locations: each leaf buffer
# drives at most leaf_size flops next to it, and each buffer above drives the four quarters below it.
proc scan_enable_tree {scan_enable leaf_size} {
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    set sinks {}
    foreach iterm [$enable_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SE"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    set ::scan_tree_count 0
    set root [scan_tree_node $block $scan_enable $sinks $leaf_size 0]
    [lindex $root 2] connect $enable_net
    puts "scan_enable_tree: [llength $sinks] flops under $::scan_tree_count buffers"
}

proc scan_tree_split {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

# Returns {x y input_iterm} of the buffer made for this group.
proc scan_tree_node {block scan_enable points leaf_size level} {
    if {[llength $points] <= $leaf_size} {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::quiet_vt]
        set loads [lmap point $points {lindex $point 2}]
    } else {
        set quarters {}
        foreach half [scan_tree_split $points] {
            foreach quarter [scan_tree_split $half] {
                if {[llength $quarter]} {
                    lappend quarters [scan_tree_node $block $scan_enable $quarter $leaf_size [expr {$level + 1}]]
                }
            }
        }
        set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::quiet_vt]
        set points $quarters
        set loads [lmap point $quarters {lindex $point 2}]
    }

    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set name ${scan_enable}_$::scan_tree_count
    incr ::scan_tree_count
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return [list $x $y [$buffer findITerm A]]
}
