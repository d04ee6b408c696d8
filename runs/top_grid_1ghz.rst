The top's grid at the 1 GHz grade's power
=========================================

At 1 GHz the top draws 29.4 mW on VDD, and 24.5 mW of it goes to the four SRAMs in the east column (7.63 mW in
each queue register file, 4.60 mW in each dispatch table). The layout of commit 22665c7, read by the
fathom_nx_1ghz configuration, missed the top's 1.9% on two rails. Both misses sat on the queue register files:

.. code-block:: text

    drop/VDD    fail  1.9584 % (at most 1.9), 13.7 mV at u_ready_queues.gen_bank[0].u_queue.u_macro (151.708, 140.064)
    drop/VDD_X  pass  1.3907 % (at most 1.9), 9.73 mV at u_slice3 (63.072, 29.43)
    drop/VSS    fail  2.0617 % (at most 1.9), 14.4 mV at u_ready_queues.gen_bank[1].u_queue.u_macro (151.708, 105.12)

Sign-off's check is static. It feeds each rail at 2 x 2 um squares on the M9 straps under its bumps and gives M7
to M9 0.401 ohm a square. The voltage maps list only the pins, so we solved the same network again: the sign-off
database's resistor network (write_pg_spice), the run's instance powers and feed points, and ngspice. That solve
gives 13.71 mV and 14.43 mV at the two worst pins, as the sign-off run does, and it gives the voltage of every
strap.

Where the drop built up
-----------------------

The column's VDD comes almost all from the bump at mid-height (B2_0, 30.0 of 42.0 mA). VSS comes from the two
column bumps above and below the SRAM stacks (B3_0 26.4 mA, B1_0 15.0 mA). The table gives the drop at each layer
over the worst SRAM, as a mean over its footprint.

.. list-table:: Drop in mV over the worst queue register file, 22665c7 at 1 GHz
   :header-rows: 1

   * - Rail and macro
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4 pins
     - Macro
   * - VDD, gen_bank[0]
     - 7.5
     - 7.5
     - 8.1
     - 10.8
     - 12.3
     - 12.9
     - 13.7
   * - VSS, gen_bank[1]
     - 8.5
     - 8.5
     - none
     - 12.0
     - 13.0
     - 13.6
     - 14.4

About 55% of the drop lay in M9, between the bumps and the SRAM stacks. The two VDD straps fed by B2_0 rose from
0 at the pad to 7.0 mV at y = 140 um, and there all seven VDD straps of the column stood within 1 mV of each
other, so this was current carried north and south in M9. The column's M9 is already at its densest. 2.0 um is
the deck's widest M9 (M9.W.5) and 1.0 um its spacing beside such straps (M9.S.8). A strap further west would lie
beyond the column's M8, which stops at the slice grid's halo, so seven pairs fill the column.

The rest lay below M8, between M7 and the SRAMs' pins. The top grid's M7 stands on a 10.8 um pitch, so a queue
register file (x 147.5 to 155.9 um) had VDD M7 at 144.56 and 155.36 and no VSS M7 over it at all, only at 145.90
and 156.70 beside it. Its current crossed up to 5 um of 0.288 um M6 to reach M7, which cost 2.7 mV on VDD. On
VSS, M8 to M6 cost 3.6 mV.

Grid changes tried
------------------

Each change was put into the 22665c7 database by pdngen and solved as above at the same powers, before any build.

* A full-width VSS M8 strap in the channel between slices 2 and 1, joining the column's VSS to the slices': VSS
  down only 0.3 mV (14.4 to 14.1 mV). Not kept.
* The top's M8 on a 6 um pitch: pdngen stopped with PDN-0179 (channel between slices 1 and 0 left without VDD on
  M7), as the comment in the grid script warns. Not kept.
* M7 over the four SRAMs on a 5.4 um pitch: VDD 1.66%, VSS 1.76%. Kept.
* The same on a 2.7 um pitch: VDD 1.56%, VSS 1.66%, but half of M7 over the stacks is then supply. Not kept.

Fix
---

The SRAM grid now carries its own M7 straps (0.544 um, VDD and VSS pairs on a 5.4 um pitch) with vias from the top
grid's M6 (cut pitch 0.078 um, as in the top grid) and to its M8. The top grid's M7 is cut over the SRAMs, so
the dispatch tables get three pairs where the top grid had two, and the queue register files two pairs where it
had one VDD strap at their edge. No M8 or M9 strap moved, and the bump script wrote the same bump table and feed
points again. The top was rebuilt from its
floorplan (``make fathom_nx-final THREADS=4``, then ``make fathom_nx-gds``) from a grid script that differs from
commit e158562 only in a comment's wording. The placement came out as before (legalized HPWL 152,174.6 um).

After the change the M7 to M6 step over gen_bank[0] fell from 2.7 to 1.1 mV on VDD, and M8 to M6 over
gen_bank[1] from 3.6 to 0.8 mV on VSS. M9 is again 7.6 and 8.8 mV. Sign-off's worst VDD and VSS pins are now clock
buffers between the two stacks (clk_sram_4 and clk_sram_6, at x = 145.85 um), which read within 0.2 mV of the
queue register files.

Results
-------

.. list-table:: Static drop, top
   :header-rows: 1

   * - Configuration and rail
     - 22665c7 (fathom_nx_1ghz, fathom_nx)
     - e158562 (grid_try1, grid_try1_850)
     - Change
   * - 1 GHz, VDD
     - 1.958%, 13.7 mV
     - 1.653%, 11.6 mV
     - -15.6%
   * - 1 GHz, VSS
     - 2.062%, 14.4 mV
     - 1.753%, 12.3 mV
     - -15.0%
   * - 1 GHz, VDD_X
     - 1.391%, 9.73 mV
     - 1.391%, 9.73 mV
     - 0
   * - 850 MHz, VDD
     - 1.670%, 11.7 mV
     - 1.408%, 9.86 mV
     - -15.7%
   * - 850 MHz, VSS
     - 1.758%, 12.3 mV
     - 1.494%, 10.5 mV
     - -15.0%
   * - 850 MHz, VDD_X
     - 1.186%, 8.3 mV
     - 1.391%, 9.73 mV (see below)
     - slice power

.. code-block:: text

    grid_try1       drop/VDD    pass  1.6534 % (at most 1.9), 11.6 mV at clk_sram_4 (145.854, 155.25)
                    drop/VDD_X  pass  1.3907 % (at most 1.9), 9.73 mV at u_slice3 (63.072, 29.43)
                    drop/VSS    pass  1.7529 % (at most 1.9), 12.3 mV at clk_sram_6 (145.854, 120.42)
    grid_try1_850   drop/VDD    pass  1.4084 % (at most 1.9), 9.86 mV at clk_sram_4 (145.854, 155.25)
                    drop/VSS    pass  1.4944 % (at most 1.9), 10.5 mV at clk_sram_6 (145.854, 120.42)

The 850 MHz configuration names no report for the slice. This time it took each slice's power from the 1 GHz
slice run in the build (21.87 mW a slice), where the earlier run, made before that slice run existed, took 18.65
mW. That alone moves its VDD_X figure. The VDD_X grid is the same shape for shape in both databases, and our own
solve at the 850 MHz powers reads 1.19% before and after. Its VSS figure above also carries the larger slice
power.

The global route of the rebuilt top, against that of 22665c7 (5_1_grt.log):

.. code-block:: text

    22665c7   extra iterations 10   M7 resources 275209   M7 usage 13.65%   overflow 0 / 0 / 0   wirelength 193439 um
    e158562   extra iterations  9   M7 resources 272460   M7 usage 13.84%   overflow 0 / 0 / 0   wirelength 194468 um

The rebuilt top also passed grid (grid_try1_grid), and routing, lvs and drc (grid_try1_decks). The drc run drew
85 of the die's 425 windows, so we also ran the kit's deck on a clip of the SRAM stacks (x 117 to 162.4 um, y 77
to 168 um, V6 and up). Apart from markers where the clip cuts M6, it found only V6.M7.AUX.2 and V7.M8.AUX.2. Sign-off
does not judge those two because stock blocks break them, and the unchanged straps at x = 144.56 and 145.90 um
show them in the same proportion as the new ones.

Timing at 1 GHz
---------------

The timing group was run on the rebuilt top at 1 GHz (grid_try1_timing). Its setup misses are the grade's open
ones, now smaller, and one scan output's slew is new:

.. code-block:: text

    slack       setup/func/SS: -0.11382 ns, u_dispatch_lookup.head_full_reg/QN to
                u_dispatch_lookup.gen_table[0].u_table.u_macro/ce_in; 18 of 4497 endpoints miss
                (22665c7: -136.3 ps, 40 endpoints)
                output_setup/func/SS: -0.008226 ns, u_power_seq.iso_open_fire_reg/QN to scan_out[2]
                (22665c7: -24.4 ps, to tok0_ready)
    electrical  slew/func/SS: 1 pins over; worst output876/Y 0.3226 ns (at most 0.32), also xoff and shift
                (22665c7: 0 pins over, worst 0.311 ns)

output876 drives scan_out[1] from x = 141.9, y = 140.9 um to the south edge. The ECO's repair left it a BUFx2
(a BUFx3 in 22665c7), and the ECO's second detailed route then took its long vertical run on M5 instead of M3,
so the wire's capacitance went from 26.2 to 36.0 fF. The flow's final report shows the same miss (-2.59 ps),
and the flow does not repair after that route. Hold passes (+9.9 ps).

Not run
-------

* Power as its own check and the rest of sign-off on the rebuilt top, and any check of the 850 MHz grade but
  ir. The ir runs computed their power again (29.4 mW on VDD at 1 GHz, as before).
* The IR run at 1 GHz still fails, only because the rows for drop/VDD and drop/VSS in tb/pending now cover
  nothing. tb/ is locked for this work, so the rows were not removed.
* runs/signoff.csv was not rewritten, so the record check will differ on the drop figures until the next run
  with ``--record``.
