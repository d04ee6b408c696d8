Flat timing of the revised slice: scan input, input cells and the routed clock trim
===================================================================================

The clean clone of 35b6c2e (release 1.5) passed both levels' sign-off but missed the flat timing check in two
ways. At 1 GHz the path from scan_in[2] into u_slice0's first scan flop read -5.8 ps of setup in func and xoff,
and at both grades the slices reached the top's mean clock arrival 16.5 to 17.7 ps late at FF against the 15 ps
bound. This record follows both to their causes and gives the fixes and what they cost.

Scan input
----------

.. code-block:: text

    500.0  876.8 v input external delay
     15.4  892.2 v scan_in[2] (in)
     37.3  929.5 v wire1828/Y (BUFx6f_ASAP7_75t_R)
     ...
     53.7 1096.9 v input88/Y (BUFx6f_ASAP7_75t_R)
    135.7 1232.6 v u_slice0/hold1370/Y (HB4xp67_ASAP7_75t_R)
     41.8 1274.4 v u_slice0/input719/Y (BUFx2_ASAP7_75t_L)
                -5.8   slack (VIOLATED)

The top alone read +29.8 ps on the same path, because the slice's Liberty gave scan_in a setup of -1.1 ps where
the flat path needs about +44 ps. The slice's hold repair had put the HB4xp67 on the port net itself, ahead of
the port buffer. The Liberty is written for an ideal edge at the pin, where that cell takes 99.6 ps, and in the
chip it sees the top's 38 ps edge and takes 135.7 ps. 248 of the slice's hold-delay cells stood at an input
pin in the same way. The HB4xp67 was there at all because the chain's first flop sat on a late clock leaf, so
the scan input needed hold delay against its zero minimum input delay.

Three changes went into the slice's clock stage:

* The chain, stitched leaf by leaf after the tree, now starts on the leaf with the earliest clock.
* Hold at the first flop is met by plain BUFx2 cells behind the port buffer until it has 10 ps above the
  repair margin. One cell was needed (23.5 ps of hold at the tree stage, about 52 ps at SS).
* The port net of every input keeps its port buffer as the only load, so that hold repair puts its cells behind
  the buffer. This first covered every input. The trial build of 5657ecf then showed the token inputs with
  about 6 ps less minimum delay at FF behind the buffer (tok_data hold in the Liberty 54.1 to 59.9 ps), and the
  trial's west strip held 668 HB4xp67 against 401, and the strip's VDD drop at 1 GHz rose from 1.70% to 1.96%
  at the same spot (input186 at 9.0, 221.1 um), over the top's 1.9%. The token inputs have kept their cells at
  the pin since b50b932. The clean clone of that commit still held 655 HB4xp67 in the strip (below), so the
  token inputs' cells were not the main cause of the rise.

Behind the port buffer the configuration inputs still read faster in the Liberty than in the chip. In the
trial build the flat path into u_slice3's cfg_wdata[37] read +16.3 ps at 1 GHz where the top alone read +42.0
ps, since the top's edge at that pin is 80 ps at SS and slows both the port buffer and the delay cell behind it.
The plan lists this as a weakness.

Clock balance
-------------

The tree stage balances the slices against the top on placement parasitics, with allowances for what routing
changes. For release 1.5 it ended at -7.6 ps (SS) and +10.6 ps (FF) against the top, and the routed layout read
+6.3 to +7.4 ps and +16.5 to +17.7 ps. The slices came out as estimated. The top's own mean came out 4.3 ps
earlier than its estimate at SS, where the allowance expects 10 ps later, so the error was the top's. Earlier
builds had the top's routed mean 1.3 and 15.2 ps later than its estimate, so no fixed allowance holds.

Each ECO round now reads the slices against the top on the routed parasitics and trims the register branch
(delay buffers and root), the pair buffers and the slice gates between each cell's LVT and RVT twin, whichever
leaves the smaller worst offset over the four slices and both corners. No wire moves. On release 1.5's routed
layout the session read the slices 4.8 ps (SS) and 3.8 ps (FF) later than the flat timing did, on every slice
within 0.1 ps, so those figures come off before the trim. The cause was not traced. There the trim made
clk_registers and clk_delay_4 RVT:

.. code-block:: text

    eco: routed balance, slices +7.4 +6.6 +6.3 +6.5 ps at SS and +17.7 +17.1 +16.5 +16.6 ps at FF against the top
    eco: clk_registers is BUFx8_ASAP7_75t_R, worst offset 14.5 ps
    eco: clk_delay_4 is BUFx4_ASAP7_75t_R, worst offset 12.2 ps
    eco: trimmed balance, slices -11.1 -11.9 -12.2 -12.0 ps at SS and +12.2 +11.6 +11.0 +11.1 ps at FF against the top

An RVT cell slows about three times as much at SS as at FF, so the trim spreads the offsets around zero rather
than moving both corners alike. The top's registers then clock later at SS, which every path from a top
register or a top input into a slice pays for at SS (about 12 to 19 ps in these builds).

Trial build of 5657ecf
----------------------

The main build folder, with every input given its port buffer alone. The ECO's first round trimmed clk_registers
to RVT, and the last round read the slices at -7.0 to -9.0 ps (SS) and +11.1 to +12.1 ps (FF).

.. list-table:: Release 1.5 (clean clone of 35b6c2e) against the trial build of 5657ecf
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Trial build
     - Bound
   * - Flat setup, 1 GHz, func SS
     - -5.8 ps (scan_in[2])
     - +16.3 ps (cfg_wdata[37] of u_slice3)
     - at least 20 ps
   * - Flat setup, 850 MHz, and flat hold
     - pass
     - pass
     - at least 0 and 5 ps
   * - Slices against the top, SS
     - +6.3 to +7.4 ps
     - -7.2 to -9.3 ps
     - within 15 ps
   * - Slices against the top, FF
     - +16.5 to +17.7 ps
     - +11.1 to +12.2 ps
     - within 15 ps
   * - Slice setup, 1 GHz / 850 MHz, and hold
     - +44.5 / +110.5 ps, +9.0 ps
     - +44.0 / +110.0 ps, +9.1 ps
     - at least 25 ps at 1 GHz
   * - Slice HB4xp67
     - 304
     - 313
     - at most 466
   * - Top setup, 1 GHz / 850 MHz, and hold
     - +29.8 / +117.8 ps, +10.2 ps
     - +35.3 / +123.3 ps, +10.0 ps
     - at least 25 ps at 1 GHz, 8 ps
   * - Top VDD drop, 1 GHz
     - 1.70%
     - 1.96%
     - at most 1.9%

Both slice grades and the top at 850 MHz gave SIGNOFF PASS in the trial build (``signoff run --record``, rows
not committed). The top at 1 GHz failed its drop check alone.

Clean clone of b50b932
----------------------

A clean clone of b50b932 ran ``make signoff THREADS=12`` into an empty build folder (17:46 to 18:45). nx_slice
gave SIGNOFF PASS. fathom_nx failed on the record check alone: its cell area, 1553.3 um2, lay 2.1% above the
release 1.5 rows (1521.5 um2, within 30.4). The token inputs' cells at the pin had not brought the west strip
back: it held 655 HB4xp67 against release 1.5's 401, and the top's hold repair found 772 endpoints at the tree
stage and 406 at global route against 676 and 238. The tree stage's estimate put the slices about 3 ps later
against the top than in release 1.5, and the token inputs, 168 paths of one shape, sit at the edge of the repair
margin, so a few picoseconds decide whether each takes a delay cell. The trim then moved the top later on two
register branch cells:

.. code-block:: text

    eco: routed balance, slices +10.2 +9.8 +9.1 +9.8 ps at SS and +20.0 +19.6 +18.8 +19.1 ps at FF against the top
    eco: trimmed balance, slices -8.0 -8.5 -9.2 -8.4 ps at SS and +14.5 +14.1 +13.3 +13.6 ps at FF against the top

The top's rows were recorded in the same clone (SIGNOFF PASS at both grades, VDD drop at 1 GHz 1.839% at
input177, under 1.9%) and committed as 643db53, the clone was moved to that commit, and ``make signoff
THREADS=8`` ran again. Every build stage was up to date by content, both 850 MHz sign-off runs passed and the
floorplan check passed, and the power-cycle simulation failed:

.. code-block:: text

    ERROR edge 2101: unknown on an output: tok_ready 0000 vw_valid 0000 disp_valid 0 pwr_req 1 scan_out xxxx01
    FIGURE unknown_samples 2991
    FIGURE unknown_samples_vddx_off 0
    POWERCYCLE FAIL (10 errors)

Slice chains 2 to 5 ended on _22740_, a register without reset, because the chain had been rotated to start on
the earliest leaf and so ended on the leaf before it. Its unknown value reached scan_out with VDD_X on. Since
87e8c99 the earliest leaf moves to the front and the other leaves keep their order, so the chain ends where
release 1.5's did (on a pass-through data register).

The remaining project checks ran by hand in the same clone, at both grades. All passed except the flat setup
margin at 1 GHz:

.. code-block:: text

    TOTAL flat-timing: 66 passed, 0 failed
    FAIL  func/slow setup WNS, release margin            12.3 ps                 bound at least 20 ps
    FAIL  xoff/slow setup WNS, release margin            12.3 ps                 bound at least 20 ps
    PASS  func/fast core_clk arrival, u_slice3, release  +14.5 ps                bound within +-15 ps
    PASS  func/slow core_clk arrival, u_slice0, release  -8.9 ps                 bound within +-15 ps
    TOTAL utilization: 6 passed, 0 failed     (54.93%, 312 HB4xp67)
    TOTAL crossing-margin: 12 passed, 0 failed (63.1 ps)
    TOTAL slvt-share, clock-report, latency and spares: passed at both grades

The 12.3 ps path runs from request_write_data[15]_reg on cfg_clk into cfg_wdata[47] of slice 3, through three
HB4xp67 of the top's crossing hold repair (113, 127 and 163 ps at SS) and the slice's port buffer and delay
cell. The top alone reads +35.2 ps at 1 GHz, because the slice's Liberty has that input for an ideal edge and the
top's edge at the pin is about 80 ps.

Probe: the slice's slow view at the top's edge
----------------------------------------------

The slice's slow Liberty of this clone was written again with an 80 ps transition on every data input, and the
top's routed layout was timed with it (one session, routed parasitics, flow constraints). The top's worst setup
at 1 GHz read +18.5 ps against +35.2 ps with the ideal-edge view, so such a view shows the top about 17 ps of the
23 ps between its own figure and the flat one. The flow does not use it yet, and no layout has been built on it.

Clean clone of 87e8c99
----------------------

With the chain's end restored, a clean clone of 87e8c99 ran ``make signoff THREADS=12`` from 19:28 to 20:42 and
ended with exit status 0: SIGNOFF PASS on all four configurations, the record check passing against the rows of
643db53, and every project check passing at both grades (``runs/release.rst``). The chain ends on _24378_, a
pass-through data register, as in release 1.5, and the power-cycle simulation read no unknown sample. The ECO's
trim made clk_registers and clk_delay_4 RVT:

.. code-block:: text

    eco: routed balance, slices +6.1 +5.1 +5.5 +5.8 ps at SS and +16.6 +15.9 +16.0 +16.2 ps at FF against the top
    eco: trimmed balance, slices -12.3 -13.3 -12.9 -12.6 ps at SS and +11.1 +10.5 +10.5 +10.7 ps at FF against the top
    PASS  func/slow core_clk arrival, u_slice1, release  -13.6 ps                bound within +-15 ps
    PASS  func/fast core_clk arrival, u_slice3, release  +11.5 ps                bound within +-15 ps
    PASS  func/slow setup WNS, release margin            29.1 ps                 bound at least 20 ps   (1 GHz)

The flat setup at 1 GHz is now set by a path inside the top (u_engine_pick.credit_ge1[1]_reg into a ready queue
SRAM). The cfg_clk paths into slice 3 that read +12.3 ps in the clone of b50b932 lie above it here. No change
was aimed at them, so that margin comes from how this layout came out. The west strip holds 661 HB4xp67, and the top's VDD drop at 1 GHz
reads 1.892% at input177 against 1.9%.

.. list-table:: Clean clones of this work
   :header-rows: 1

   * - Figure
     - 35b6c2e (release 1.5)
     - b50b932
     - 87e8c99 (release 1.6)
   * - Flat setup, 1 GHz
     - -5.8 ps
     - +12.3 ps
     - +29.1 ps
   * - Slices against the top, SS
     - +6.3 to +7.4 ps
     - -8.9 to -7.2 ps
     - -13.6 to -11.7 ps
   * - Slices against the top, FF
     - +16.5 to +17.7 ps
     - +14.1 to +14.5 ps
     - +10.5 to +11.5 ps
   * - Top VDD drop, 1 GHz
     - 1.70%
     - 1.84%
     - 1.89%
   * - HB4xp67 in the west strip
     - 401
     - 655
     - 661
   * - Power-cycle simulation
     - pass
     - fail (chain end)
     - pass
   * - make signoff
     - stopped on the record check
     - stopped on the record check, then on the power-cycle simulation
     - exit 0

Not done: the tree stage's balance still uses fixed allowances, and the token inputs' hold margin at the top was
not widened, so the next layout may again put a few hundred delay cells in the west strip.
