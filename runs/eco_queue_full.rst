ERROR.queue_full in metal
=========================

Revision 1.3 adds ERROR.queue_full (*Fathom-NX Ports and Registers*, section Revision 1.3). We wired it from the
spare cells of release 1.2's routed top in ``flow/fathom_nx/eco_metal.tcl`` (``make fathom_nx_eco-gds``), which reads
the top's ``6_final.odb``, connects spare pins, splits one net of the read mux and routes the changed nets again. No
cell is added, moved or removed. The base is a build of commit 6ed5892 (release 1.2: spare supply pins connected in
placement, the top's tree balanced one delay step later, two M5 straps beside the queue register files and a
repeater on the scan_mode net). The stage was first written on an older routed top with spare clusters, from the
flow files of commit 6728e71. Those first runs are summarized at the end.

The logic
---------

The flag is a spare DFFHQNx1 on the core_clk leaf net of u_cfg_regs.pwr_lost_reg. It holds the next state, so its
QN is the inverted flag, and the logic takes that polarity throughout. The queue_full registers also drive only QN.
Every net that the change reads is found from named registers: the queue_full, select and write-data registers by
their QN nets, the reset and write data 1 by the buffer trees behind their registers, and the two nets inside the
configuration logic by their logic function of the registers behind them. The read term enters on the register
branch of core_read_data[1], where it ANDs the complement of ERROR bit 1 into the control read term (START.start,
STATUS.power_state[1], FLUSHED.count[1]) ahead of its OA211, so the slice and table read data do not pass through
it (review row Q1).

.. list-table:: Spares used, 23 cells from 6 clusters
   :header-rows: 1
   :widths: 12 30 58

   * - Cluster
     - Cells
     - Function
   * - 7
     - nand0, nand1, nor1, ao22
     - OR of engines 0 and 1 and of 2 and 3, none of 0 to 3 full, none of 0 to 7 full
   * - 6
     - nand0, nand1, nor0, ao22
     - OR of engines 12 and 13 and of 10 and 11, none of 12 to 15 full, none of 8 to 15 full
   * - 9
     - nand0, nand1, nor1
     - OR of engines 4 and 5 and of 6 and 7, none of 4 to 7 full
   * - 8
     - nand0, nand1, nor0
     - OR of engines 8 and 9, none of 8 to 11 full, some queue full
   * - 4
     - nand1
     - OR of engines 14 and 15
   * - 10
     - dff1, inv0, inv1, nand0, nor1, nor0, ao22, oa22
     - the flag, the clearing write (write data 1 and select 2 with the control-write term of ERROR.pwr_lost),
       hold or set with core reset, and the read term

The hold-delay cells of clusters 0, 10 and 12 are not used, since the new crossing paths meet hold with the 40 ps
contract without them (below). The stage picked the same 23 spares on release 1.2 as on the older top. Its log
gives each spare's place and nets, for example::

    eco_metal: flag         spare_10_dff1     5.2 um from its place, CLK clknet_leaf_2_clk_registers_net_regs, D eco_flag_next, QN eco_flag_low
    eco_metal: read_low     spare_10_oa22     4.6 um from its place, A1 _01475_, A2 eco_flag_low, B1 _03805_, Y eco_read_low
    eco_metal: _06593_/A2 moved to eco_read_low
    eco_metal: 0 spare supply pins on no net in the base
    eco_metal: 23 spares connected, 51 nets changed, 28 of them had wires

The 51 nets are 23 new ones, the 16 queue_full nets, the four tapped nets, the clock leaf, the split read term and
the tie nets of the six clusters. The detailed router found 237 violations after its first pass and none after
its fourth, and DRT-1231 did not occur. Sign-off counts 63 rerouted nets, since the router also moved neighbours.

Two changes fitted the stage to release 1.2:

* The stage routes with the base's own layers. It had clock nets on M4 to M7, as the older top was routed, and
  release 1.2 routes them on M2 to M7 again.
* Release 1.2 connects the spares' supply pins before they get dont_touch, so the base has none open and the stage
  no longer calls global_connect. On a base that still has open spare supply pins, the stage releases the spares,
  connects the pins and keeps the unused spares again, and it stops if any pin stays open.

Runs
----

Each sign-off run wrote into its own folder under build/signoff. Every run below was made on the same build.

.. list-table::
   :header-rows: 1
   :widths: 48 18 34

   * - Command
     - Folder
     - Verdict
   * - ``make eco-src fathom_nx_eco-synth fathom_nx_eco-gds``
     - build/fathom_nx_eco
     - patched synthesis and scan (chains of 1,512 and 113 flops), stage routed clean, GDS and SPEF written
   * - ``signoff run signoff/fathom_nx_eco_1ghz.toml --record -j 4``
     - fathom_nx_eco_1ghz
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/fathom_nx_eco.toml --record -j 4``
     - fathom_nx_eco
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/fathom_nx_1ghz.toml --only timing,ir,power -j 4``
     - base_1ghz
     - base figures at 1 GHz, 10 checks pass
   * - ``signoff run signoff/fathom_nx.toml --only timing,ir,power -j 4``, and ``--only routing``
     - base, base_routing
     - base figures at 850 MHz, 10 and 1 checks pass
   * - ``--only equiv`` on a copy of fathom_nx_eco_1ghz with ``stage = "synthesis"``
     - eco_1ghz_synthscan
     - equiv FAIL, 5 registers (below)
   * - ``make signoff-eco THREADS=4``, after the runs above and the changes below
     - fathom_nx_eco, fathom_nx_eco_1ghz
     - SIGNOFF PASS at both grades with the record check (31 checks), every project check below passed again, 62
       minutes

In both ECO runs frozen passed with 0 cells added, removed, resized or moved, and base_layers, ports, pins, pin
order, outline and M8, V8 and M9 unchanged. equiv and rtl passed, and levels passed on the slice's own release 1.2
runs.

Results
-------

Setup is the worst slack at SS and hold at FF, from the sign-off runs named above. Flat timing is ``make
flat-timing`` on each run's netlist and parasitics with the slice's.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base, 850 MHz
     - ECO, 850 MHz
     - Base, 1 GHz
     - ECO, 1 GHz
   * - Setup, func (xoff)
     - +121.1 (+201.1) ps
     - +120.7 (+201.1) ps
     - +7.8 (+32.9) ps
     - +7.5 (+32.8) ps
   * - Setup, shift
     - +1,055.2 ps
     - +1,055.2 ps
     - +879.2 ps
     - +879.2 ps
   * - Hold, every mode
     - +3.5 ps
     - +3.2 ps
     - +3.5 ps
     - +3.2 ps
   * - Flat setup, hold
     - +111.9, +1.7 ps
     - +111.6, +1.6 ps
     - +7.8, +1.7 ps
     - +7.5, +1.6 ps
   * - Drop VDD, VDD_X, VSS
     - 1.398%, 1.186%, 1.491%
     - 1.398%, 1.186%, 1.491%
     - 1.640%, 1.391%, 1.749%
     - 1.640%, 1.391%, 1.749%
   * - Power, TT
     - 99.78 mW
     - 99.78 mW
     - 117.04 mW
     - 117.05 mW

The worst paths are those of the base. At 1 GHz setup runs from u_fire_merge.count[0]_reg to
u_fire_merge.gen_fifo[1].entry[6]_reg and lost 0.3 ps to rerouted neighbours. Hold runs from enqueue_word[13]_reg
into the second queue register file, beside which the OR of the queue_full registers is wired, and also lost 0.3 ps.
Both margins were already thin on the base.

The layout gained 392 um of signal wire (192,366 to 192,758 um) and 524 vias. By layer that is +24 um on M2, +108
on M3, +45 on M4, -24 on M5, +10 on M6 and +229 on M7. M1 carries no signal wire, and M8 and M9 none before or
after.

Crossing paths
--------------

We timed the crossings and the new paths in an OpenROAD session of our own that read each run's
``layout/final.odb``, ``parasitics/SS.spef`` and ``FF.spef`` and the committed func SDC, and took the worst path of
find_timing_paths between the named pins or clocks. Every figure carries the SDC's 40 ps offset between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Setup, 850 MHz
     - Setup, 1 GHz
     - Hold, FF
   * - request_write_data[1] to the flag (E5)
     - +584.3 ps
     - +408.3 ps
     - +116.7 ps
   * - request_control_select[2] to the flag
     - +812.5 ps
     - +636.5 ps
     - +4.9 ps
   * - request_control_select[2] to core_read_data[1] (E5)
     - +700.5 ps
     - +524.5 ps
     - +60.5 ps
   * - queue_full registers to the flag
     - +681.3 ps
     - +505.3 ps
     - +97.1 ps
   * - flag to core_read_data[1]
     - +814.2 ps
     - +638.2 ps
     - +87.5 ps
   * - worst into core_read_data[1], base to ECO (Q1)
     - +229.3 to +229.1 ps
     - +53.3 to +53.1 ps
     - +46.0 to +46.1 ps
   * - worst cfg_clk to core_clk, base to ECO
     - +208.8 to +206.8 ps
     - +32.8 to +30.8 ps
     - +10.3 to +4.9 ps
   * - worst core_clk to cfg_clk, base to ECO
     - +574.5 to +574.5 ps
     - +398.5 to +398.5 ps
     - +32.4 to +32.6 ps

The flag's own loop through the clearing logic keeps +33.4 ps of hold. The new binding path is the hold of
request_control_select[2] into the flag (FF, ECO at 850 MHz)::

                          0.0    0.0   clock cfg_clk (rise edge)
                        255.4  255.4   clock network delay (propagated)
       5    4.8   31.6   37.9  293.3 v request_control_select[2]_reg/QN (SDFHx1_ASAP7_75t_L)
       1    1.0   12.8    9.6  302.9 ^ spare_10_inv0/Y (INVx1_ASAP7_75t_L)
       1    0.8    6.5   11.3  331.8 v spare_10_ao22/Y (AO22x1_ASAP7_75t_L)
                          0.0    0.0   clock core_clk (rise edge)
                        268.8  268.8   clock network delay (propagated)
                         48.0  316.8   inter-clock uncertainty
                         10.2  327.0   library hold time
                                 4.9   slack (MET)

On the older top the same path kept +30.0 ps, with core_clk at the flag 13.1 ps before cfg_clk at the select
register. Release 1.2's tree, balanced one delay step later, puts it 13.4 ps after, and the data path is within
1.4 ps of the old one. The crossing therefore tolerates 44.9 ps of clock offset with the ECO, against 50.3 ps on the
base, where request_write_data[14] into slice_cfg_wdata[14] binds (+10.3 ps, +10.5 ps with the ECO). In the other
direction the layout allows 70.8 ps, set by the setup of request_slice_select[3] into core_read_data[17] at
1 GHz (72.4 ps on the base, set by the core_clk to cfg_clk hold). Both lie above the 40 ps contract.

Project checks
--------------

The make targets were pointed at the ECO's files: FINAL_TOP_DB at ``build/fathom_nx_eco/6_final.odb``, and the
netlist and SPEF variables at the grade's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Command
     - Result
   * - ``make powercycle scan-shift TOP_FINAL_NETLIST=build/fathom_nx_eco/6_final.v SIMS_DIR=build/sims_eco``
     - POWERCYCLE PASS (1,625 top flops probed, spare_10_dff1 among them, 11 switch-offs, 0 unknown samples),
       SCAN PASS on every chain (1,511 and 113 flops in the top, 2,608 in each slice, 0 mismatches of 256)
   * - ``make powercycle scan-shift`` on the release 1.2 netlist
     - POWERCYCLE PASS (1,624 top flops, 32 open spare flops left out), SCAN PASS on the same chains
   * - ``make flat-timing clock-report spares`` with CORE_PERIOD_PS=1176, into build/targets_eco
     - flat-timing 47 of 47, clock-report 2 of 2 (cfg_clk against core_clk -2.9 ps at SS, -2.4 ps at FF),
       spares 7 of 7
   * - the same with CORE_PERIOD_PS=1000, TARGETS_DIR=build/targets_eco_1ghz and TARGET_GRADE=-1ghz
     - flat-timing-1ghz 47 of 47, clock-report-1ghz 2 of 2, spares-1ghz 7 of 7

Slice arrivals against the top's registers were -21.8 to +0.8 ps at SS and -5.2 to +12.4 ps at FF, as on the base.
The scan run shows that the flag is on no chain and the chains of the base are whole, and the power-cycle run
checks the connected flop like any other.

Repeats and the release build
-----------------------------

The stage ran three times on release 1.2's routed top, and the three ``6_final.odb`` files are byte-identical: on
the working build, on a copy of it after the DRT-1231 fallback moved into ``flow/fathom_nx/eco_route.tcl``
(commit ff3af6a, which rebuilt the base's own ECO stage byte-identical as well), and in the clean clone of release
1.3 at commit e7ba812. There ``make signoff`` built the base and then the ECO, and ``make signoff-eco`` also ran
the four-state reset check on the patched RTL (``make xcheck XCHECK_SRC=build/eco/src/rtl``, XCHECK PASS, 323
samples, no unknown). The release record is in ``runs/release.rst``.

What failed on the way
----------------------

``make spares`` first failed on the flop that the ECO connects::

    FAIL  fathom_nx spare_10_dff1   CLK spare_10_tie_low to clknet_leaf_2_clk_registers_net_regs, D spare_10_tie_low to eco_flag_next, QN open to eco_flag_low bound as placed
    FAIL  fathom_nx spare flip-flops   32 in the final database, 1 changed   bound cell, place and nets as placed

The check holds every spare flip-flop to its placed nets, so that a repair or tree step that takes one is seen. The
ECO now names the flops that it connects (ECO_SPARES_USED in ``mk/eco.mk``, passed as TOP_SPARES_USED), and the
check reports a listed flop as used while its cell and place are unchanged and every changed pin is on a net. Any
other change still fails::

    PASS  fathom_nx spare_10_dff1   used, CLK spare_10_tie_low to clknet_leaf_2_clk_registers_net_regs, D spare_10_tie_low to eco_flag_next, QN open to eco_flag_low
    PASS  fathom_nx spare flip-flops   32 in the final database, 1 used, 0 changed

The ECO configurations compare scan in functional mode (``stage = "layout"``). We tried the base's setting on the
1 GHz configuration, and equiv failed::

    fail registers: 5 of 1628 registers' next states differ from the synthesised netlist: queue_ge1[0]_reg, u_ready_queues.queue_full[0]_reg, u_ready_queues.queue_ge2[0]_reg, core_read_data[1]_reg, u_cfg_regs.step[0]_reg
    note: 1 registers of the synthesised netlist have no partner: u_cfg_regs.queue_full_error_reg

The patched copy's scan step, which runs after synthesis as in the base, stitches the new register into chain 0
(1,512 flops), while the metal-only layout keeps release 1.2's chains (1,511 flops) and leaves the flag on none. In
scan mode the registers around the flag then take other scan inputs, and the flag has no partner. Compared in
functional mode the two agree, and ``make scan-shift`` covers the chains on the ECO's netlist, so the setting
stays.

On the older top the first runs failed equiv on five registers, until the ECO synthesis rule gave the queue_full
registers back their release 1.2 names and scan was compared in functional mode. levels failed there because the
slice runs failed grid and ir on open spare supply pins, which release 1.2 connects in its placement.

Checks made to fail
-------------------

- The stage on a copy of the base with the supply pins of all 182 dont_touch spares taken off their nets connected
  364 pins, routed as before, and wrote the same netlist and a DEF that differs only in the order of the supply
  nets' pins. The same copy with the global connection rules removed stopped with ``eco_metal: 364 spare supply pins
  still on no net, spare_0_nand0/VDD first``.
- ``make spares`` on the ECO's top with spare_10_dff0 listed in place of spare_10_dff1 failed on both flops
  (``used, no pin changed`` and the unlisted change), and with a name that does not exist (``listed as used, no
  such spare flip-flop``). A slice flop listed as used with its data pin left open fails with ``used, D
  spare_0_tie_low to open``, which ``make targets-selftest`` now holds as the case spares_used_open. The whole
  self-test passed.
- From the first runs: the stage with the A1 and B1 inputs of the control read gate swapped stopped before any edit,
  a missing base stopped ``make fathom_nx_eco-final``, and a renamed queue_full register stopped the ECO synthesis
  rule.

Not run
-------

- ``make slvt-share``, ``utilization`` and ``latency`` on the ECO. The ECO adds no cell, and the testbench of
  revision 1.3 runs in the sign-off bench and gatesim checks.
- The HB4xp67 cells of cluster 10, which could take back the hold margin of the new crossing path. The path meets
  the 40 ps contract without them.
