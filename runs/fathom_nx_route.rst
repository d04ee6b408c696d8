Top clock tree and routing
==========================

The top (fathom_nx) was taken from placement to GDS with the four routed slices as hardened blocks and the four
SRAMs as macros. Timing is at the slow corner for setup and at both corners for hold, with 5% OCV and the
uncertainties of the SDC. The SRAM views are typical only, so every figure through an SRAM is an estimate.

Clock tree
----------

The first tree was left to the builder on the whole core_clk net. It took the 30 clock gates and the SRAMs as
macro sinks and balanced them with 1,417 delay buffers, and hold read -5,190 ps at a dispatch table. The tree is
now built in two parts by ``flow/fathom_nx/clock.tcl``.

* A trunk is placed by script. A root buffer sits at the core_clk pin on the north edge over the east column and
  drives a middle buffer at mid-height. From there one branch feeds the register tree and two buffers feed the slice
  clock gates in pairs (slices 0 and 1, slices 2 and 3), each halfway between its two gates.
* Each slice clock gate stands beside its slice's clock pin on the east edge. For slices 1 and 2 the dispatch table
  covers the pin's height, so their gates stand just past the table's end and the gated net is about 13 um long.
* clock_tree_synthesis builds only the nets that it is given: the register branch, the gated nets of the top's own
  26 clock gates and cfg_clk. The SRAM clock pins are taken off the net before. After the tree each SRAM clock pin
  gets a buffer of its own beside the pin, a copy of the nearest register leaf driven from that leaf's branch, so
  the SRAMs clock with the flops (from run 12; until then they hung on the register leaf itself).
* cfg_clk enters through a BUFx12f at its pin, which drives the long wire to the tree roots at mid-height
  (from run 12).
* The slice's insertion delay is read from its Liberty (the middle of its minimum and maximum clock tree paths,
  181.7 ps at the slow corner for the views used in runs 10 to 12). Delay buffers go in front of the register branch
  until the top registers' mean arrival equals the slice pins' mean arrival plus that delay, and in front of each
  cfg_clk tree root, beside it, until cfg_clk meets core_clk.

The placed slice's views could not serve here. Their clock pin carries the whole ideal clock net of the slice
(1,330 fF), so the slice clock gate took 5.9 ns and the balance loop chased it::

    balance 0: top 296.8 ps, slices 4884.7 ps (pins 4513.1 4913.1 4907.8 4512.8), cfg_clk 277.4 ps

With views from the routed slice the pin has 11 fF and the loop settles in four steps::

    balance 4: top 387.5 ps, slices 397.1 ps (pins 208.6 217.7 217.4 208.5), cfg_clk 235.0 ps

Slices 1 and 2 are reached about 10 ps after slices 0 and 3 because of their longer gated nets. The clock latency
is about 390 ps at the slow corner, most of it the 182 ps that the slices need before their own tree.

Slice pins and SRAM pins off the routing grid
---------------------------------------------

The slice's abstract and the SRAMs put their pins on their own M4 and M5 tracks. With the slices at 10.26 um and
the SRAM stacks on plain row steps, no pin was on a top track, and the router gave up on five slice pins::

    [ERROR DRT-0073] No access point for u_slice0/cfg_ack (nx_slice).
    [ERROR DRT-0073] No access point for u_slice3/scan_en (nx_slice).

The floorplan now puts every slice and SRAM origin on 2.16 um steps in y (rows and the M4 pitch) and every slice
origin on 0.432 um steps in x (sites and the M5 pitch). The west strip became 8.21 um and the channels the smallest
width of at least 8.10 um on that grid (8.37 um with the 54.27 um slice, 8.10 um with the 54.54 um one). The
next run stopped in the first routing pass at the dispatch tables::

    [ERROR DRT-0255] Maze Route cannot find path of net u_dispatch_lookup.gen_table\[1\].u_table.read_data\[8\] ...

Rounding each table's origin to the nearest row had let the two tables overlap by 0.15 um. Each macro of a stack
now goes down to the next grid step below the one above it.

ECO stage
---------

``flow/fathom_nx/eco.tcl`` times the routed database with the parasitics of a separate extraction session and, if
setup, hold or slew fails, repairs it, reroutes the changed nets and writes ``5_3_eco.odb``. Its first version extracted
in the same session. Extraction drops the router's patch wires from the database in memory, so the rerouted design
had broken nets and the router crashed::

    Error: checkConnectivity break, net _00010_
    Segmentation fault

Net names
---------

The trunk's nets took the names of their buffers, so the final netlist had a wire and a cell both called
``clk_delay_1`` and sign-off's netlist reader stopped::

    ERROR: Cannot add cell `\clk_delay_1' because a signal with the same name was already created

Run 10 was signed off after its 24 trunk nets were renamed in the database. From run 11 each trunk net is named
after its buffer with ``_net`` appended.

Run 12: power grid, wells, SRAM pins and clock slew
---------------------------------------------------

Run 11's sign-off failed seven layout checks. Each had its own cause, and all fixes went into one rebuild from the
floorplan.

**VDD_X in four pieces.** The slices' M8 and M9 came from a macro grid, which pdngen draws only over each instance,
so every slice had its own VDD_X island::

    fail connected/VDD_X: 138 pins and shapes are cut off: u_slice2/VDD, u_slice1/VDD, u_slice0/VDD, ...

M9 over the slice column now belongs to the top grid and runs the full core height as VDD_X and VSS straps of
2.0 um at a 6.0 um pitch, so it crosses the channels. The slices' macro grid keeps only M8 (VDD_X and VSS at the
same width and pitch) on their M7 pins. M8 over the strip, the channels and the column carries VDD and VSS, with
one VDD strap along every channel for the strip. VDD_X holds half of M8 and M9 over the slices. Closer M8 pitches
in the column left pdngen unable to connect a channel's M6 to M8::

    [WARNING PDN-0178] Remaining channel (3.8880, 56.8530) - (123.2320, 64.6470) on M7 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

so M8 stays at 2.0 um on an 8 um pitch.

**IR drop.** The voltage files showed about 9 mV lost at each bump, where one 1.6 um square on each of two straps
took a whole bump's current, and the rest along the column's 1.6 um straps on an 8 um pitch to the SRAMs. They
draw about 30 mA, and the worst register file was 42 um from the nearest of the column's two VDD bumps. We made
four changes:

* each bump feeds every strap of its net that lies wholly under its 16 um pad, with squares along the pad's full
  height (20 or 30 points a bump instead of 2 or 3);
* the column's M9 straps are 2.0 um on a 6.0 um pitch, VSS first, so three VSS and two VDD straps lie under a
  column pad;
* the bump rows sit a quarter pitch below mid-height, so one VDD row (110.9 um) and one VSS row (160.9 um) both
  cross the SRAM stacks, giving 15 bumps on the 50 um grid (3 VDD, 4 VDD_X, 8 VSS), with VSS on the bumps over a
  channel;
* the SRAM grid adds M5 straps at a 2.16 um pitch over each SRAM, so every M4 supply pin is tied several times.

We judged these on the routed database of run 11 with its grid rebuilt and the power check's instance powers. The
SRAM straps were worth about 0.2%, and at a 1.08 um pitch the global router was still removing overflow after 57
extra iterations, so that rebuild was stopped and the pitch doubled.

**Untied wells.** The 992 n-wells were the slices' whole rows. The slice places TAPCELL_ASAP7_75t_L and the top
placed the R flavour, and the well check counts only taps whose master the top itself places. The top now uses
the slice's tap cell (``tap_cell`` of the common settings).

**M4.W.3 over the slices.** The markers sat on the slice's own M4 to M5 vias over its SRAM supply pins
(``via4_5_216_96_2_1_250_58``), 0.216 by 0.096 um pads. The kit's SRAMs have no layout, and sign-off draws the LEF
pins only of macros placed at the level it checks, so at the slice level each pad merged into its pin and at the
top it stood alone, 0.096 um tall, an even multiple of 24 nm. The GDS step now draws those pins into the top cell
from the kit's LEF (``flow/fathom_nx/sram_pins.py``). Drawn over their full length, they ended 36 nm from the
slice's own wires at the SRAM pin edge, and run 12's sign-off found 88 M4.S.2 markers there. Each pin is now drawn
only from its first pad to its last. The regenerated GDS has none of either kind over the whole die in a KLayout
width and spacing check of our own.

**Clock slew.** Run 11's cfg_clk delay buffers stood at the pin, and the last BUFx4 drove 150 um to the tree root
at mid-height (347 ps at SS). cfg_clk now enters through a BUFx12f at the pin and its delay stands beside each of
its two tree roots. The 27 clock pins over 60 ps at TT were only partly on cfg_clk. Leaves 18 and 54 of the
register tree, which the SRAM clock pins had been hung on, gave 78 to 80 ps on the ready-queue and vw2 registers.
Our own STA at TT on run 11's layout gave the same 27 pins and showed this only after a first rebuild had
started, so that rebuild was stopped at global routing. Each SRAM clock pin now has its own copy of the leaf
buffer. A leaf whose pins see more than 55 ps at the slow
corner is split in two along its sinks' longer side, which happened once, to a cfg_clk gated leaf spanning 97 um.

**Setup at the clock gate.** The ECO stage now repairs setup to a 10 ps margin and runs whenever the routed slack
is under it. It found -24.8 ps and left +10.1 ps after the reroute of 200 nets.

==========================  ============================  =============================
check                       run 11                        run 12
==========================  ============================  =============================
grid, VDD_X                 4 islands, 138 shapes cut     one piece
macros, slice supply        3 faults                      0
ir, VDD                     3.91% (27.4 mV)               1.66% (11.6 mV)
ir, VSS                     3.54% (24.8 mV)               1.77% (12.4 mV)
ir, VDD_X                   not judged                    1.16% (8.1 mV)
lvs, wells                  992                           0
drc, M4.W.3                 1,264                         0
drc, M4.S.2                 0                             88, removed in the stream
clocks, slew at TT          86.7 ps, 27 pins over         44.9 ps, 0 over
electrical, slew            347 ps, 3 pins over           293 ps, 0 over
setup, SS                   -2.2 ps                       +10.1 ps
hold, FF                    +6.2 ps                       +1.5 ps
==========================  ============================  =============================

Runs
----

Runs 1 to 3 are in the placement record. WNS and TNS are setup at the slow corner and hold is the worst hold slack
at either corner, from the flow's own reports at the stage reached. The area counts standard cells without taps,
fill or macros.

=====  ===============  ======  ======  =======  ========  ===  ========  ===============================================
run    stage reached    WNS ps  TNS ps  hold ps  overflow  DRC  cell um2  change
=====  ===============  ======  ======  =======  ========  ===  ========  ===============================================
4      clock tree       n/a     n/a     n/a      n/a       n/a  n/a       scripted trunk on the placed slice views, stopped
5      clock tree       -4.4    -5.8    -166.6   n/a       n/a  n/a       slice views from the slice's tree (estimate)
6      global route     +3.1    0       -2.3     0         n/a  n/a       SRAM clocks on register leaves
7      detailed route   +15.1   0       -0.4     0         n/a  n/a       routed slice views, DRT-0073 on 5 pins
8      detailed route   +3.5    0       +6.1     0         n/a  n/a       origins on the track grid, DRT-0255
9      ECO              -13.5   n/a     -22.9    0         0    n/a       stacks without overlap, ECO route crashed
10     final            +6.3    0       -2.9     0         0    1,463     new slice views, extraction in its own session
11     final            -2.2    -2.2    +4.5     0         0    1,514     leaf clusters of 12, ECO slew repair
12     final            +10.1   0       +1.5     0         0    1,420     joined VDD_X grid, bumps, taps, cfg_clk entry
=====  ===============  ======  ======  =======  ========  ===  ========  ===============================================

Run 10 has 10,581 cells. Its routed database read +6.0 ps setup and -22.8 ps hold before the ECO, which added 20
hold buffers on 74 endpoints and rerouted 388 nets without a DRC marker. The clock latency fell from the 390 ps of
the placement estimate to 317 ps once extracted, and cfg_clk arrives 20 ps after core_clk there.

Sign-off
--------

The whole sign-off ran on runs 10, 11 and 12. Run 11 ended with SIGNOFF FAIL and 19 checks passed, among them
equivalence, RTL, gate simulation, coverage, mutants, the bench, crossings, placement, routing, parasitics,
corners, power, levels, goals, constraints and exceptions. These failed:

============  ===============================================================================================
check         cause
============  ===============================================================================================
slack         Setup at SS misses by 2.2 ps at one clock gate's enable (enqueue_word[60]_reg to _11717_/ENA).
              Run 10 met it with +6.3 ps, and hold met at FF in both (+1.9 ps in run 10).
electrical    3 pins over the 320 ps slew limit, worst the cfg_clk root buffer's input at 347 ps (12 pins in
              run 10). The cfg_clk delay buffers stand at the pin, so the last one drives the long wire to the
              tree's root.
clocks        27 of 1,594 clock pins over 60 ps at TT, worst 86.7 ps at request_write_data[10]_reg/CLK on
              cfg_clk. Smaller leaf clusters did not help, since the slow edge at the cfg_clk root (above)
              reaches every leaf.
grid, macros  VDD_X is four islands, one grid over each slice fed by its own bumps. Slices 0 to 2 are cut off
              from the piece that the check starts from.
ir            VDD 3.91% and VSS 3.54% against 1.9%, worst at the queue register files. The column has two
              VDD bumps, at 97.85 and 197.85 um. VDD_X was not judged, since it is not in one piece.
lvs           992 n-wells reach no tap, in a column at x = 63.855 um inside the slices.
drc           1,264 M4.W.3 markers (vertical M4 at an even multiple of the minimum width), all over the
              slices' western halves, in 85 of 425 windows.
structure     axi_araddr[1:0] and axi_awaddr[1:0] are unread, since every access is word aligned.
sdc           The limits give no driver or load for any port, no budget for the scan ports and none in shift.
record        runs/signoff.csv has no row for the top yet.
============  ===============================================================================================

In run 10 the shift mode also failed slack by -4.44 ns, because the one-period bound from pwr_good was charged
the scan outputs' 5 ns budget. pwr_good is now held at 1 by case analysis in shift, since every scan test runs
with both rails on. The bound on the resets in shift got its reason right above it, and the shift crossing entry
that named the resets was removed. Run 11 passed all three.

Run 12's database is the one in the build. Its whole sign-off ended with SIGNOFF FAIL and 21 checks passed, the
structure and sdc checks among them. Grid, macros, ir, lvs, slack, clocks and electrical now pass every item of
their own and fail only on their rows in ``signoff/pending``, which nothing fails under any more::

    fail pending/drop/VDD: nothing fails under the pending row fathom_nx:ir:drop/VDD: remove the row

Drc failed on the 88 M4.S.2 markers at the SRAM pin edge described above, and record stayed open. After the
stream was fixed, drc and lvs ran again alone on the new GDS. Both pass every item of their own and fail only on
their pending rows::

    FAIL  drc          3 of 4 items passed, 722 s
            fail pending/rule/M4.W.3: nothing fails under the pending row fathom_nx:drc:rule/M4.W.3: remove the row

Not checked
-----------

* The whole sign-off has not run on the GDS with the shortened SRAM pins. Only drc and lvs ran on it.
* The drc check sees 85 of the die's 425 windows. Our own KLayout width and spacing check of M4 covered the whole
  die.
* Hold at FF is +1.5 ps, met with little margin.
* The top was built against the slice views written at the end of the slice's route. Those views name their bus
  bits with escapes, so the top reads copies made by ``flow/fathom_nx/slice_views.py``.
* Every figure through an SRAM rests on the kit's typical-only views and is an estimate.

Sign-off of the final GDS
-------------------------

With the SRAM supply pins stopping at their last via pad, the whole sign-off run on the final GDS passes
every check of the top::

    PASS  drc          3 of 3 items passed, 515 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main figures (setup +10.1 ps at SS, hold +1.5 ps at FF, worst static drop 1.77%) are recorded in the
sign-off table of the runs folder.

Worst setup path after the closure work
---------------------------------------

The closure work (``runs/closure.rst``) took the clock gates off the fire FIFOs, kept setup slack in hold repair
and repaired the ECO to 30 ps. The top's five worst setup endpoints in func mode at SS are now
(``runs/fathom_nx_paths.txt``)::

         +19.0 ps  enqueue_word[61]_reg -> u_dispatch_lookup.gen_table[0].u_table.u_macro
         +23.7 ps  enqueue_word[61]_reg -> u_fire_merge.gen_fifo[3].entry[38]_reg
         +24.1 ps  enqueue_word[61]_reg -> u_fire_merge.gen_fifo[3].entry[37]_reg
         +24.6 ps  enqueue_word[61]_reg -> u_fire_merge.gen_fifo[3].entry[34]_reg
         +24.8 ps  enqueue_word[61]_reg -> u_fire_merge.gen_fifo[3].entry[36]_reg

All five start at the engine field of the lookup result at the head of the result buffer. In one cycle that field
selects one of the 16 queue-full flags, which decides the pop, the lookup's ready and the merge's take, and from
the take the dispatch table's enable and the shift of every fire FIFO. About 1.06 ns of the 1.176 ns period is
logic and wire on that path. The path moves by up to 80 ps between layouts of nearly the same netlist (runs 3 and 5
of the closure record), so its slack follows placement more than sizing.

What would be tried next, in order:

* A prepared full flag for the head result's engine, registered from the next state as the engine pick's
  eligibility vector is. The pop would then start at a flop instead of a 16-way select, which removes about four
  gate levels. It is an RTL change, so it needs this report as its reason and a review of the lookup's stall.
* A placement region in the east column that keeps the result buffer, the 16 queue counters and the merge's
  round-robin logic between the two dispatch tables, to take the wire out of the path (about 120 ps of it is the
  last two nets into the table's enable).
* Useful skew at the dispatch tables: their clock pins hang on a register leaf, and a buffer of a few tens of ps in
  front of them would lend margin from the tables' read side, whose worst path has +598 ps at SS.
