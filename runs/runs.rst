Runs
====

Each row is one run of the flow that decided something. Setup is the worst slack at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold the worst at the fast corner, both in ps.
Placement figures use ideal clocks. Area is standard-cell area over the core. The record of each run
is named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - nx_slice
     - FIRE_DEPTH 64, ports unbuffered
     - placement (stopped)
     - -804
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - nx_slice_place
   * - nx_slice
     - FIRE_DEPTH 64, ports buffered
     - placement
     - -37.0
     - -1,555
     - n/a
     - n/a
     - n/a
     - 2,610 um2, 55%
     - nx_slice_place
   * - nx_slice
     - FIRE_DEPTH 96, scan_en budget 300 ps
     - placement
     - +10.9
     - 0
     - n/a
     - n/a
     - n/a
     - 2,966 um2, 55%
     - nx_slice_place
   * - nx_slice
     - gain buffering (not kept)
     - placement
     - +6.3
     - 0
     - n/a
     - n/a
     - n/a
     - 3,488 um2, 64%
     - nx_slice_place
   * - nx_slice
     - scan-enable tree, hold margin 15
     - clock tree
     - +102.2
     - 0
     - +14.6
     - n/a
     - n/a
     - 3,125 um2, 58%
     - nx_slice_route
   * - nx_slice
     - HB cells for hold, margin 10
     - global route
     - +81.6
     - 0
     - +10.0
     - 0
     - n/a
     - 3,063 um2, 56%
     - nx_slice_route
   * - nx_slice
     - output load 4 fF
     - final
     - +63.3
     - 0
     - +7.8
     - 0
     - 0
     - 3,066 um2, 56%
     - nx_slice_route
   * - nx_slice
     - slew margin, SRAM clock buffers
     - final
     - +41.4
     - 0
     - +8.0
     - 0
     - 0
     - 3,071 um2, 56%
     - nx_slice_route
   * - nx_slice
     - denser M7 and SRAM straps
     - final, sign-off
     - +57.2
     - 0
     - +4.0
     - 0
     - 0
     - 3,071 um2, 56%
     - nx_slice_route
   * - nx_slice
     - rebuilt from a clean checkout, SRAMs sorted by name
     - final, sign-off
     - +57.8
     - 0
     - +3.6
     - 0
     - 0
     - 3,031 um2, 56%
     - rebuild
   * - fathom_nx
     - estimated 120 x 60 um slice
     - placement
     - +12.9
     - 0
     - n/a
     - 0.099
     - n/a
     - 1,291 um2
     - fathom_nx_place
   * - fathom_nx
     - slice views, bus pins open
     - placement
     - +24.6
     - 0
     - n/a
     - 0.099
     - n/a
     - 1,203 um2
     - fathom_nx_place
   * - fathom_nx
     - bus pins joined, token buffers, value-write bands
     - placement
     - +12.1
     - 0
     - -26 (ideal clocks)
     - 0.099
     - n/a
     - 1,304 um2
     - fathom_nx_place
   * - fathom_nx
     - CTS on placed-slice views (stopped)
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - CTS on estimated slice views
     - clock tree
     - -4.4
     - -5.8
     - -166.6
     - n/a
     - n/a
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - scripted trunk, routed-slice views
     - global route
     - +3.1
     - 0
     - -2.3
     - 0
     - n/a
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - pins off the track grid
     - detailed route (stopped, DRT-0073)
     - +15.1
     - 0
     - -0.4
     - 0
     - n/a
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - dispatch tables overlapping
     - detailed route (stopped, DRT-0255)
     - +3.5
     - 0
     - +6.1
     - 0
     - n/a
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - extraction in the ECO session
     - ECO (router crashed)
     - -13.5
     - n/a
     - -22.9
     - 0
     - 0
     - n/a
     - fathom_nx_route
   * - fathom_nx
     - extraction in its own session
     - final
     - +6.3
     - 0
     - -2.9
     - 0
     - 0
     - 1,463 um2
     - fathom_nx_route
   * - fathom_nx
     - trunk nets renamed, cfg_clk balanced
     - final, sign-off
     - -2.2
     - -2.2
     - +4.5
     - 0
     - 0
     - 1,514 um2
     - fathom_nx_route
   * - fathom_nx
     - joined VDD_X grid, bumps, taps, cfg_clk entry
     - final, sign-off
     - +10.1
     - 0
     - +1.5
     - 0
     - 0 (88 M4.S.2 in the first whole run, from the drawn SRAM pins; 0 after they were shortened)
     - 1,420 um2
     - fathom_nx_route
   * - fathom_nx
     - rebuilt from a clean checkout, slice GDS looked up too early
     - final, sign-off (drc and lvs failed)
     - +10.1
     - 0
     - +1.5
     - 0
     - empty slice cell
     - 1,420 um2
     - rebuild
   * - fathom_nx
     - rebuilt from a clean checkout, slice GDS named
     - final, sign-off
     - +10.1
     - 0
     - +1.5
     - 0
     - 0
     - 1,420 um2
     - rebuild
   * - fathom_nx
     - fire FIFOs without clock gates, 40 ps clock offset (closure run 1)
     - final, sign-off timing
     - +14.7
     - 0
     - +1.1
     - 0
     - not run
     - 1,456 um2
     - closure
   * - fathom_nx
     - hold repair keeping setup slack, ECO hold to 10 ps (closure run 3)
     - final, sign-off timing
     - +39.6
     - 0
     - +7.0
     - 0
     - not run
     - 1,463 um2
     - closure
   * - fathom_nx
     - AXI slave takes a transfer only with its valids (closure run 4)
     - final (flow report)
     - -1.1
     - -1.1
     - +3.6
     - 0
     - not run
     - 1,452 um2
     - closure
   * - fathom_nx
     - ECO setup to 30 ps (closure run 5)
     - final, sign-off
     - +19.0
     - 0
     - +3.7
     - 0
     - 0
     - 1,452 um2
     - closure
   * - nx_slice
     - rebuilt from a clean checkout of ae8e6ae, release 1.0
     - final, sign-off, release
     - +57.8
     - 0
     - +3.6
     - 0
     - 0
     - 2,108 um2
     - release
   * - fathom_nx
     - rebuilt from a clean checkout of ae8e6ae, release 1.0
     - final, sign-off, release
     - +19.0
     - 0
     - +3.7
     - 0
     - 0
     - 1,452 um2
     - release
   * - fathom_nx
     - release 1.0 clock-tree database, first global route again
     - global route
     - n/a
     - n/a
     - n/a
     - 0 after 29 extra iterations
     - n/a
     - n/a
     - column_route
   * - fathom_nx
     - top pins in line with the slice's packed value-write pins
     - global route
     - n/a
     - n/a
     - n/a
     - 0 after 26 extra iterations
     - n/a
     - n/a
     - column_route
   * - fathom_nx
     - slice value-write pins spread, top pins in line
     - global route
     - n/a
     - n/a
     - n/a
     - 0 after 11 extra iterations
     - n/a
     - n/a
     - column_route
   * - nx_slice
     - value-write pins spread, no mirroring pass
     - final, sign-off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 2,111 um2
     - column_route (IR drop 0.558%, failed)
   * - nx_slice
     - and one row more cut under each SRAM
     - final, sign-off
     - +80.2
     - 0
     - +8.2
     - 0
     - 0
     - 2,111 um2
     - column_route
   * - fathom_nx
     - pins spread, scan_en buffered per slice (the fix)
     - final, sign-off
     - +6.0
     - 0
     - +9.9
     - 0 after 7 extra iterations
     - 0
     - 1,434 um2
     - column_route
   * - nx_slice
     - two clean rebuilds of 33fda10, release 1.0.1
     - final, sign-off, release
     - +80.2
     - 0
     - +8.2
     - 0
     - 0
     - 2,111 um2
     - release
   * - fathom_nx
     - two clean rebuilds of 33fda10, release 1.0.1
     - final, sign-off, release
     - +6.0
     - 0
     - +9.9
     - 0
     - 0
     - 1,434 um2
     - release
   * - nx_slice
     - 1 GHz constraints, synthesis and placement
     - placement
     - +58.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1ghz_place
   * - fathom_nx
     - 1 GHz constraints, synthesis and placement
     - placement
     - -29.5
     - -45.4
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1ghz_place
   * - fathom_nx
     - release 1.0.1 layout read at 1 GHz
     - sign-off, 1 GHz
     - -168.1
     - -10,540
     - pass
     - 0
     - 0
     - 1,434 um2
     - grade_1ghz_place
   * - fathom_nx
     - head queue-full bit registered, rst_n buffered, 850 MHz layout (22665c7)
     - final, sign-off
     - +39.7
     - 0
     - +6.6
     - 0
     - 0
     - 1,454 um2
     - grade_1ghz_place
   * - fathom_nx
     - the same layout read at 1 GHz
     - sign-off, 1 GHz
     - -136.3
     - -2,226
     - pass
     - 0
     - 0
     - 1,454 um2
     - grade_1ghz_place
   * - fathom_nx
     - head queue-full bit registered, layout built with the 1 GHz constraints
     - final, timing checks at 1 GHz
     - +33.6
     - 0
     - +4.6
     - 0
     - n/a
     - 1,420 um2
     - grade_1ghz_place
   * - fathom_nx
     - M7 over the column SRAMs at 5.4 um (drop VDD 1.65%, VSS 1.75% at 1 GHz)
     - final, sign-off at 1 GHz (ir, grid, routing, drc, lvs, timing)
     - -113.8
     - -309
     - +9.9
     - 0 after 9 extra iterations
     - 0
     - n/a
     - top_grid_1ghz
   * - nx_slice
     - layout at 1 GHz, one SRAM clock buffer each from the branch above the leaf
     - final (flow)
     - -3.2
     - -10.1
     - n/a
     - 0
     - n/a
     - 2,113 um2
     - grade_1ghz_layout
   * - nx_slice
     - arrival SRAMs' read clock one level up (91d3c12)
     - final, sign-off at 1 GHz and 850 MHz
     - +21.9 (1 GHz), +103.5 (850 MHz)
     - 0
     - +8.6
     - 0
     - 0
     - 2,113 um2
     - grade_1ghz_layout
   * - fathom_nx
     - ready clamp copies left to the placer
     - clock tree
     - -126.7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1ghz_layout
   * - fathom_nx
     - ready clamp copies placed in the west strip
     - global route
     - -147.3
     - -10,644
     - +2.6
     - 0
     - n/a
     - n/a
     - grade_1ghz_layout
   * - fathom_nx
     - ready clamps placed at their pins, one ECO round
     - final, sign-off at 1 GHz
     - -41.6
     - -744
     - pass
     - 0
     - 0
     - 1,503 um2
     - grade_1ghz_layout
   * - fathom_nx
     - new grid, two ECO rounds, enable tree from synthesis
     - final (flow) at 1 GHz
     - -61.3
     - n/a
     - +8.8
     - 0 after 13 extra iterations
     - n/a
     - 1,494 um2
     - grade_1ghz_layout
   * - fathom_nx
     - one enable buffer for each slice (d06e278)
     - final (flow at 1 GHz); sign-off slack passed at both grades, clocks failed
     - +30.7
     - 0
     - +10.0
     - 0
     - n/a
     - 1,509 um2
     - grade_1ghz_layout
   * - fathom_nx
     - value-write bands clocked from inside (2a1682a)
     - final (flow at 1 GHz); sign-off slack and clocks passed, slew failed on scan_mode
     - +22.3
     - 0
     - +10.2
     - 0
     - n/a
     - 1,524 um2
     - grade_1ghz_layout
   * - nx_slice
     - release 1.1, clean clone
     - final, sign-off of both grades
     - +103.5 (850 MHz), +21.9 (1 GHz)
     - 0
     - +8.6
     - 0
     - 0
     - 2,113 um2
     - release
   * - fathom_nx
     - release 1.1, clean clone (5dfedbd flow files)
     - final, sign-off of both grades; flat timing open
     - +120.4 (850 MHz), +30.6 (1 GHz)
     - 0
     - +10.2
     - 0 after 11 extra iterations
     - 0
     - 1,509 um2
     - release
   * - fathom_nx
     - slice insertion from the flip-flops' mean, ICGx5 slice gates, BUFx6f at each slice's scan_in (release 1.1.1;
       the clean clone gave the same figures)
     - final, sign-off of both grades; flat timing passed at both
     - +127.5 (850 MHz), +32.4 (1 GHz)
     - 0
     - +9.9
     - 0 after 13 extra iterations
     - 0
     - 1,502 um2
     - flat_timing_clock
   * - nx_slice
     - spare clusters on a 4 by 2 grid (6728e71)
     - final; timing groups of the 1 GHz sign-off
     - +29.6 (1 GHz)
     - 0
     - +7.4
     - 0
     - n/a
     - 2,139 um2
     - spares
   * - fathom_nx
     - spare clusters in two columns of eight (6728e71)
     - final; timing groups of the 1 GHz sign-off; flat timing failed at 1 GHz (slice 2 arrival at FF)
     - +31.0 (1 GHz)
     - 0
     - +10.0
     - 0 after 11 extra iterations
     - n/a
     - 1,530 um2
     - spares
   * - fathom_nx
     - clock nets on M4 to M7 (03723bf, reverted)
     - final; flat timing of the 1 GHz grade
     - -27.0 flat (1 GHz)
     - -688.8 flat
     - -21.9 flat
     - 0
     - n/a
     - 1,516 um2
     - flat_timing_clock
   * - nx_slice
     - release 1.2, clean clone (6ed5892)
     - sign-off of both grades
     - +95.5 (850 MHz), +29.5 (1 GHz)
     - 0
     - +7.4
     - 0
     - 0
     - 2,139 um2
     - release
   * - fathom_nx
     - release 1.2, clean clone (6ed5892)
     - sign-off of both grades
     - +121.1 (850 MHz), +7.8 (1 GHz)
     - 0
     - +3.5
     - 0
     - 0
     - 1,516 um2
     - release
   * - fathom_nx_eco
     - ERROR.queue_full wired from 23 spares of the routed top with spares (6728e71 flow files)
     - metal-only stage, sign-off of both grades; levels failed on the slice's runs
     - +132.6 (850 MHz), +30.4 (1 GHz)
     - 0
     - +10.0
     - n/a
     - 0
     - 1,530 um2
     - eco_queue_full
   * - fathom_nx_eco
     - ERROR.queue_full wired from the same 23 spares of release 1.2's routed top (6ed5892 build)
     - metal-only stage, SIGNOFF PASS at both grades; make spares failed on the connected flop until it was listed as used
     - +120.7 (850 MHz), +7.5 (1 GHz)
     - 0
     - +3.2
     - n/a
     - 0
     - 1,516 um2
     - eco_queue_full
   * - fathom_nx_eco
     - release 1.3, clean clone (e7ba812), on release 1.2's top rebuilt byte-identical
     - metal-only stage, sign-off of both grades
     - +120.7 (850 MHz), +7.5 (1 GHz)
     - 0
     - +3.2
     - n/a
     - 0
     - 1,516 um2
     - release
   * - fathom_nx
     - revision 1.3 in the RTL, release 1.2's flow (1fcdcde)
     - final; the flow's own report at 1 GHz
     - -8.1 (1 GHz, flow)
     - -8.1
     - -9.9 (flow)
     - 0
     - n/a
     - 1,588 um2
     - crossing_margin
   * - fathom_nx
     - crossings repaired against 60 ps of hold uncertainty (d572c41)
     - final; timing groups of both grades
     - +111.8 (850 MHz), +10.6 (1 GHz)
     - 0
     - +10.0
     - 0
     - n/a
     - n/a
     - crossing_margin
   * - nx_slice
     - SRAM clock buffers fed from buffers of their own beside the tree buffers (5af0f4f)
     - final; sign-off of both grades
     - +99.2 (850 MHz), +33.2 (1 GHz)
     - 0
     - +7.2
     - 0
     - 0
     - 2,127 um2
     - slice_hold
   * - nx_slice
     - routed hold repair before fill (477fba5)
     - final; SIGNOFF PASS at both grades
     - +99.2 (850 MHz), +33.2 (1 GHz)
     - 0
     - +8.9
     - 0
     - 0
     - 2,128 um2
     - slice_hold
   * - fathom_nx
     - trunk on M5 to M7 first, equal slice branches, balance on both corners (0d0b9ef)
     - final; timing of the 850 MHz grade; flat hold -4.6 at FF
     - n/a
     - n/a
     - -4.6 flat
     - 0
     - n/a
     - n/a
     - top_clock_trunk
   * - fathom_nx
     - trunk allowance in the balance (752b5e7)
     - final; sign-off at 1 GHz; electrical and clocks failed
     - +21.1 (1 GHz)
     - 0
     - +9.8
     - 0 after 12 extra iterations
     - n/a
     - n/a
     - top_clock_trunk
   * - fathom_nx
     - cells moved off router tile lines after placement (07ac1d8)
     - final; timing at 1 GHz
     - -11.9 (1 GHz)
     - n/a
     - +10.1
     - 0
     - n/a
     - n/a
     - top_causes
   * - fathom_nx
     - all of the above on the new slice, top allowance, leaf span split, third ECO round (def8808)
     - final; fathom_nx SIGNOFF PASS, fathom_nx_1ghz failed the 25 ps setup goal alone
     - +121.6 (850 MHz), +3.5 (1 GHz)
     - 0
     - +10.1
     - 0
     - 0
     - 1,532 um2
     - top_clock_trunk
   * - nx_slice
     - revised scoreboard fire rule, release 1.4's flow (c79af47)
     - final; sign-off timing at both grades
     - +8.1 (1 GHz)
     - 0
     - +8.5
     - 0
     - 0
     - n/a
     - scoreboard_mask_write
   * - nx_slice
     - rst_n tree of its own after global placement (not committed)
     - routed ECO
     - +3.3 (1 GHz, flow SDC)
     - 0
     - +7.5
     - 0
     - n/a
     - n/a
     - scoreboard_mask_write
   * - nx_slice
     - setup repaired to 35 ps (first part of c9b025c)
     - final; sign-off timing at both grades, utilization
     - +114.9 (850 MHz), +48.9 (1 GHz)
     - 0
     - +8.7
     - 0
     - 0
     - 55.76%, 483 HB4xp67
     - scoreboard_mask_write
   * - nx_slice
     - setup margin and scan chain stitched by clock leaf (c9b025c), outline drawn from the new netlist
     - final; sign-off of both grades with --record
     - +112.5 (850 MHz), +46.4 (1 GHz)
     - 0
     - +9.2
     - 0
     - 0
     - 2,087 um2, 55.39%, 287 HB4xp67
     - scoreboard_mask_write
   * - nx_slice
     - RTL-freeze outline kept (16e06f6)
     - routed ECO stopped with DRT-1231 on _23449_/SE
     - +43.0 (1 GHz, flow SDC, before the ECO)
     - 0
     - +8.0
     - 0
     - n/a
     - n/a
     - scoreboard_mask_write
   * - nx_slice
     - release 1.5: RTL-freeze outline and the ECO's DRT-1231 fallback (clean clone of 35b6c2e)
     - final; SIGNOFF PASS at both grades, release bars included
     - +110.5 (850 MHz), +44.5 (1 GHz)
     - 0
     - +9.0
     - 0
     - 0
     - 2,091 um2, 54.91%, 304 HB4xp67
     - scoreboard_mask_write
   * - fathom_nx
     - release 1.5: fire merge region, slice output buffers, tile-line moves inside regions, new slice views (clean clone of 35b6c2e)
     - final; SIGNOFF PASS at both grades after the record; flat timing open
     - +117.8 (850 MHz), +29.8 (1 GHz)
     - 0
     - +10.2
     - 0
     - 0
     - 1,521 um2
     - release
   * - nx_slice
     - scan chain from the earliest leaf, scan_in hold by BUFx2, every input behind its port buffer (trial build of 5657ecf)
     - final; SIGNOFF PASS at both grades
     - +110.0 (850 MHz), +44.0 (1 GHz)
     - 0
     - +9.1
     - 0
     - 0
     - 2,093 um2, 313 HB4xp67
     - flat_scan_balance
   * - fathom_nx
     - routed clock trim between LVT and RVT in the ECO rounds, on the trial slice (trial build of 5657ecf)
     - final; SIGNOFF PASS at 850 MHz, drop failed at 1 GHz (VDD 1.96%); flat setup at 1 GHz +16.3
     - +123.3 (850 MHz), +35.3 (1 GHz)
     - 0
     - +10.0
     - 0
     - 0
     - 1,550 um2
     - flat_scan_balance
   * - nx_slice
     - token inputs keep their delay cells at the pin (clean clone of b50b932)
     - final; SIGNOFF PASS at both grades; power-cycle simulation failed on the chain's end
     - +103.6 (850 MHz), +37.6 (1 GHz)
     - 0
     - +8.8
     - 0
     - 0
     - 2,093 um2, 54.93%, 312 HB4xp67
     - flat_scan_balance
   * - fathom_nx
     - the same flow on that slice (clean clone of b50b932)
     - final; SIGNOFF PASS at both grades after the record; flat setup at 1 GHz +12.3
     - +129.2 (850 MHz), +35.2 (1 GHz)
     - 0
     - +10.0
     - 0
     - 0
     - 1,553 um2
     - flat_scan_balance
   * - nx_slice
     - release 1.6: chain from the earliest leaf with its end kept (clean clone of 87e8c99)
     - final; SIGNOFF PASS at both grades, in one make signoff
     - +107.4 (850 MHz), +41.4 (1 GHz)
     - 0
     - +9.0
     - 0
     - 0
     - 2,092 um2, 54.92%, 312 HB4xp67
     - flat_scan_balance
   * - fathom_nx
     - release 1.6: routed clock trim on the release 1.6 slice (clean clone of 87e8c99)
     - final; SIGNOFF PASS at both grades, in one make signoff; flat setup at 1 GHz +29.1
     - +129.7 (850 MHz), +31.0 (1 GHz)
     - 0
     - +10.1
     - 0
     - 0
     - 1,555 um2
     - release
   * - nx_slice
     - re-evaluation after a mask write, release 1.6's flow (working build of 63461f1, THREADS=12)
     - final; SIGNOFF PASS at both grades with --record
     - +105.2 (850 MHz), +39.2 (1 GHz)
     - 0
     - +9.1
     - 0
     - 0
     - 2,103 um2, 55.11%, 274 HB4xp67
     - scoreboard_reevaluation
   * - fathom_nx
     - the same flow on that slice (working build of 63461f1, THREADS=12)
     - final; SIGNOFF PASS at both grades with --record; flat setup at 1 GHz +23.4
     - +122.4 (850 MHz), +34.4 (1 GHz)
     - 0
     - +10.0
     - 0
     - 0
     - 1,491 um2, 599 HB4xp67
     - scoreboard_reevaluation
   * - nx_slice
     - release 1.7: re-evaluation after a mask write (clean clone of 89f2f37)
     - final; SIGNOFF PASS at both grades, in one make signoff
     - +105.2 (850 MHz), +39.2 (1 GHz)
     - 0
     - +9.1
     - 0
     - 0
     - 2,103 um2, 55.11%, 274 HB4xp67
     - release
   * - fathom_nx
     - release 1.7: release 1.6's flow on the release 1.7 slice (clean clone of 89f2f37)
     - final; SIGNOFF PASS at both grades, in one make signoff; flat setup at 1 GHz +23.4
     - +122.4 (850 MHz), +34.4 (1 GHz)
     - 0
     - +10.0
     - 0
     - 0
     - 1,491 um2, 599 HB4xp67
     - release
