The 1 GHz grade on one layout
=============================

Until commit 91d3c12 the flow built each level with the 850 MHz constraints, and the 1 GHz configurations read
that layout with their own period. The slice then missed by 39.7 ps and the top by up to 136.3 ps
(``runs/grade_1ghz_place.rst``). From 91d3c12 every stage builds and repairs at the 1 GHz period
(``layout_period_ps`` in the flow settings), and the 850 MHz configurations read the same databases with
``CORE_PERIOD_PS = 1176``. Hold checks are same-edge checks and do not depend on the grade. This record covers the
runs that decided the slice's clocking, the top's tok_ready clamps and the top's ECO. The top's grid has its own
record (``runs/top_grid_1ghz.rst``).

Slice: SRAM clock pins
----------------------

The first slice built at 1 GHz hung each SRAM's clock pins on one buffer driven from the branch above the
nearest leaf, as before, and missed at the final stage on the merge path that reads one arrival SRAM and writes
the other:

.. code-block:: text

    Startpoint: u_scoreboard.g_arrival[0].u_arrival.u_macro
    Endpoint: u_scoreboard.g_arrival[1].u_arrival.u_macro
                                  -3.2   slack (VIOLATED)

At global route its read clock arrived at 238.9 ps and the other SRAM's write clock at 210.6 ps, so the path lost
28 ps of skew besides the SRAM's 50 ps setup. The read addresses of both arrival SRAMs had over 330 ps to spare.
The clock script now gives every SRAM clock pin a buffer of its own and drives the arrival SRAMs' read clocks
from one level further up the tree, about 40 ps earlier. Both runs read the same placed database.

.. list-table:: Slice setup at 1 GHz, SS (flow figures, then sign-off)
   :header-rows: 1

   * - Stage
     - One buffer for each SRAM
     - Read clocks one level up
   * - Clock tree
     - +50.6 ps
     - +46.5 ps
   * - Global route
     - +5.5 ps
     - +23.0 ps (flop to arrival SRAM write data)
   * - Final
     - -3.2 ps
     - +21.9 ps
   * - Sign-off, nx_slice_1ghz
     - not run
     - setup +21.9 ps, hold +8.6 ps

Sign-off of the second build at 850 MHz read setup +103.5 ps (rst_n) and hold +8.6 ps. The slice's drop rose to
0.470% on VDD and 0.404% on VSS at 1 GHz (0.400% and 0.344% at 850 MHz), at ``clkbuf_2_1_0_core_clk``, which
stands at the first site of a row beside the arrival SRAMs and now also drives three SRAM clock buffers. It is
within the slice's 0.5% share.

The slice's ECO stage read the sign-off parasitics of the earlier layout that the build folder still held, found
-14.4 ps and stopped in its incremental global route (GRT-0116). It now takes sign-off parasitics only when they
are newer than its database.

Top: tok_ready clamps
---------------------

One always-on register (``iso_open_fire``) enabled every fire-side clamp, about 300 in the east column and the
four tok_ready clamps in the west strip, 140 um across the slices. At 1 GHz tok_ready keeps 495 ps inside the
block. Four layouts were tried.

.. list-table:: tok_ready paths, top at 1 GHz
   :header-rows: 1

   * - Layout
     - Result
   * - One register for every clamp (as at 850 MHz)
     - global route's repair started at -28.4 ps on tok1_ready and had not ended after 25 minutes (an earlier
       build at 1 GHz spent 50 minutes in that stage and ended at +0.5 ps)
   * - A copy of the register for each ready clamp, placed by the placer
     - the copies joined the sequencer, each clamp and scan-mode mux became one gate beside them, and the output
       buffer drove a 46 fF wire to the pin: tok3_ready -126.7 ps after the tree
   * - Copies placed in the west strip beside their pins
     - a register leaf reached across the slices and the tree's arrivals spread, 375.6 ps of setup skew:
       -147.3 ps after global route
   * - Copies beside the sequencer, each clamp placed in the west strip beside its pin, enable nets kept
     - after the tree +3.5 ps, after global route +0.3 ps (from -79.0 ps before repair)

The copies load the next value of ``iso_open_fire`` in every cycle and are proved equal to it
(``make formal``). The review of the change (Y1 to Y4 in the review table) asked for the placement and for the
load from the next value.

Top: ECO rounds
---------------

In the same build the first ECO round repaired the routed -72.5 ps to +13.4 ps on its own estimate. Rerouting its
609 changed nets left the final database at -41.6 ps, the figure that sign-off read too:

.. code-block:: text

    eco: routed setup -72.5 ps, hold -0.3 ps
    eco: 26 slew violations
    eco: 609 nets rerouted
    fail setup/func/SS: -0.041575 ns (at least 0), u_fire_merge.count[7]_reg/QN to u_fire_merge.gen_fifo[0].entry[20]_reg/D
    fail slew/func/SS: 3 pins over; worst _07178_/B 0.3501 ns (at most 0.32)

The new wire buffers on the fire merge's count nets were routed longer than the repair had estimated. The ECO
stage now runs a second round from the extraction of the first round's routes.

With the new top grid (``runs/top_grid_1ghz.rst``) the next build ran the two rounds. The first stopped in its
detailed route on a pin without access (DRT-1231) and routed every net again, which took its result to -59.2 ps.
The second round repaired that to +30.8 ps on its estimate, and the final database read -61.3 ps:

.. code-block:: text

    Startpoint: u_power_seq.iso_open_fire_reg
    Endpoint: scan_out[2] (output port clocked by core_clk)
         2    9.6  108.0   44.0  556.5 v _06355_/Y (OAI21x1_ASAP7_75t_L)
         2   33.3   31.7   65.2  621.7 v wire1808/Y (BUFx10_ASAP7_75t_L)
         8   31.6   22.9  103.7  725.4 v _07579_/Y (BUFx12f_ASAP7_75t_L)
         1    2.3   19.1  120.5  845.9 v _08595_/Y (AND2x4_ASAP7_75t_L)
                                 -61.3   slack (VIOLATED)

The fire-side clamp enable ran from its register at y = 172 um south to a buffer at y = 75.6 um and back north to
slice 0's scan_out clamp at y = 189 um, 290 ps after the register. Synthesis had built a tree of plain buffers
for the enable, and repair had kept its shape. The placement script now takes the synthesized buffers out, lets
the scan-mode mux drive ``iso_enable_fire`` alone (synthesis keeps that net), and puts one buffer for each slice
in the column at the slice's mid-height, which takes the clamps within the slice's height.

.. list-table:: Top at 1 GHz, flow figures at SS
   :header-rows: 1

   * - Stage
     - Enable tree from synthesis
     - Enable buffer for each slice
   * - Placement
     - not recorded
     - -0.3 ps
   * - Clock tree
     - +3.5 ps
     - +0.5 ps
   * - Global route, before and after repair
     - -79.0 ps, +0.3 ps
     - -116.6 ps (fire merge FIFO), +0.9 ps
   * - Routed
     - -52.6 ps
     - -37.2 ps
   * - ECO round 1, routed again
     - -59.2 ps (every net routed again)
     - -13.2 ps (every net routed again)
   * - Final, after round 2
     - -61.3 ps (scan_out[2])
     - +30.7 ps, hold +10.0 ps

In both builds the first and second rounds stopped on the same pin (``u_ready_queues.queue_ge2[14]_reg/SE``) and
fell back to routing every signal net again, which costs about 5 minutes of detailed routing a round.

Top: clocks after the ECO
-------------------------

Sign-off of that layout (d06e278) passed every timing item at both grades, and the drop at 1 GHz (1.65% on VDD,
1.75% on VSS). It failed two clock items, and the 1 GHz flat timing failed with them:

.. code-block:: text

    fail slew/func/TT: 98.156 ps (at most 60), vw2_data[0]_reg/CLK; 12 of 1624 pins over
    FAIL  func/slow setup WNS, TNS                       -16.8 ps, -31.2 ps
    FAIL  func/slow core_clk arrival, u_slice2 - top     +51.3 ps (424.1 over 2608 registers)

The leaf buffer of the value-write registers beside slice 2 stood at x = 145.7 um, west of their band at
x = 157 um, because the detailed placer keeps every cell but the band's registers out of the band, and its net
ran over the SRAM stacks. The clock script now gives the band sinks of each leaf a copy of the leaf inside the band,
on the same branch. The slices' clock pins read 209 to 221 ps after the tree and 219 to 253 ps at sign-off, slice 2
by 32 ps later: the ECO's fallback after DRT-1231 had routed the clock nets again with every other net. It now keeps
the wires of the clock network.

The next build (2a1682a, value-write bands clocked from inside) passed every clock item and every timing item at
both grades. Its electrical check failed on two nets:

.. code-block:: text

    fail slew/func/SS: 2 pins over; worst _06201_/A 0.3463 ns (at most 0.32), _07241_/Y 0.3203 ns (at most 0.32)

The first is the scan_mode net. buffer_ports leaves out inputs under case analysis, so the pin on the south edge
drove 170 um of wire to the sequencer itself. The placement script now puts an input buffer beside the pin. The
second is ``request_address[4]``, which reaches the four slices' cfg_addr pins; the ECO had repaired it to within
10% of the limit, and its reroute took it 0.3 ps over. The ECO now repairs slew and capacitance to 20% under the
limits. The release 1.1 build (``runs/release.rst``) is the first with both changes.

Release layout
--------------

The clean clone of release 1.1 built the layout that both grades sign off (``runs/release.rst``). The flow's final
read +24.6 ps of setup and +10.2 ps of hold at 1 GHz, and every sign-off check of the four configurations passed.
The project's flat timing check did not:

.. code-block:: text

    FAIL  func/slow core_clk arrival, u_slice1 - top     +33.9 ps (415.5 over 2608 registers)         bound within +-30 ps
    FAIL  func/slow core_clk arrival, u_slice2 - top     +38.9 ps (420.4 over 2608 registers)         bound within +-30 ps
    FAIL  func/slow core_clk arrival, u_slice3 - top     +31.5 ps (413.0 over 2608 registers)         bound within +-30 ps
    FAIL  func/slow setup WNS, TNS                       -0.5 ps, -0.5 ps    (1 GHz only, scan_in[3] into slice 1)

The top's registers arrive at 381.6 ps at SS and the slices' at 402.7 to 420.4 ps. At FF the offsets are +10.1
to +22.9 ps and pass. The tree was balanced after it was built, from placement estimates, and the routed clock
nets to the three southern slices' gates came out slower than estimated. Both grades' flat setup and hold
otherwise pass (850 MHz setup +87.5 ps, hold +8.6 ps). The miss stays in ``tb/pending``. Balancing the tree
again from the routed clock nets, or delaying the top's register branch in the ECO by about 20 ps, would move
the hold of the slice-to-top paths by the same amount at FF, where flat hold reads +8.6 ps, so neither was tried
in this release.

That diagnosis was incomplete. The routed clock reached the gates' outputs 1 to 16 ps after the estimate at the
pins, but the tree had been balanced on a slice insertion delay 44 to 52 ps under the slices' routed mean
flip-flop arrival, and the slice gates drove their pins with edges of 100 to 122 ps. The fix and its figures are in ``runs/flat_timing_clock.rst``.
