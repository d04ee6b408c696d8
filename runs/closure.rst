Closure with margin
===================

After the rebuilds at 8e4b0db both levels gave SIGNOFF PASS, with the top's setup at +10.1 ps and its hold at
+1.5 ps. This record covers the work that followed: the new locked limits, the top's worst paths, the offset
between the two clock pins, the SRAM stand-in shapes in the GDS and a reset miss that a new bench run found. The
runs were made in one build folder, stage by stage, at 6 threads a stage. The clean rebuild that follows them is
in ``runs/release.rst``.

Limits
------

The locked limits now hold the outline of each level as a ``die_area_um2`` goal (slice 5,834.4 um2, top
40,604.7 um2), the top's bench latency figures as goals (value write exactly 8 edges, dispatch at edges 8 to 14)
and cell ceilings of twice the first synthesis (27,000 and 15,000). Both levels meet every goal::

    PASS  goals        7 of 7 items passed, 0 s          (fathom_nx)
    SIGNOFF PASS nx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's worst setup path
--------------------------

The rebuild record had named the pwr_req port as the top's worst setup path. It was the first path of the flow's
report, which lists the path-delay group first, and the port had +930 ps. The path reports of the sign-off run
(``runs/fathom_nx_paths_c55baf3.txt``, written by ``make path-reports``) show the real one::

    func setup SS
         +10.1 ps  enqueue_word[63]_reg -> _11717_
         +12.3 ps  enqueue_word[63]_reg -> _11719_
         +24.0 ps  enqueue_word[63]_reg -> _11713_
         +28.2 ps  u_power_seq.iso_open_fire_reg -> scan_out[2]

``_11717_`` is an ICG that synthesis inferred for eight entries of a fire FIFO in the merge. The FIFOs shift on
every pop, and a pop waits for the dispatch lookup's ready, which takes the engine field of the waiting result
through the ready queues' full flags (``pop``, ``can_issue`` and ``merge_ready`` in the lookup). So the enable
came late, and at the ICG it was checked against the gate's own clock pin, about 160 ps ahead of the flops that
the gate drives. Synthesis now leaves those entries without a clock gate (``dffunmap -ce-only`` on them ahead of
``clockgate``), and their enable is a mux at each flop, checked at the flop's own clock. With this and the AXI
fix below, the top's synthesized cells rose from 7,503 to 7,784.

With the gates gone, the next path was the same engine field into the dispatch table's enable, at +14.7 ps (run
1). It ran through a hold buffer (HB4xp67, 92 ps at SS) on the register's output. Hold repair at the tree had put
it there for the ready queues' write enable, whose 50 ps hold time the kit's SRAM view asks, and it delayed every
branch of the net. Hold repair at the tree now keeps 100 ps of setup slack, because its placement estimate of this
path was 158 ps against about 107 ps after routing, and 20 ps at global route. The buffer then goes on the queue's own
branch (run 3, +39.6 ps at sign-off). The ECO repairs hold to 10 ps, as it does setup.

What now sets the top's worst setup slack (+19.0 ps, func, SS) is that lookup path itself: the engine field of
the head result selects one of 16 queue-full flags, which decides the pop, the lookup's ready, the merge's take,
the table's enable and the FIFOs' shift in one cycle. The fire FIFO entries follow at +23.7 ps. The route record
says what would be tried next.

Offset between the clock pins
-----------------------------

The chip is asked to hold the cfg_clk pin within 40 ps of the core_clk pin, early or late. The specification
derives the number (*Fathom-NX Specification*, section Clocking). Every SDC mode now carries it as an uncertainty
between the two clocks (75 ps setup, 48 ps hold, both directions). The old layout read against it::

    XCLK FF core_clk->cfg_clk min endpoints 39 worst -36.9
    XCLK FF cfg_clk->core_clk min endpoints 456 worst -13.7

The flow repairs hold against the new uncertainty, and the final layout gives +12.1 ps and +8.5 ps on the two
crossings at FF, and +531.8 ps and +198.1 ps of setup at SS. The flat timing check reads the same SDC.

SRAM stand-in shapes
--------------------

The kit's SRAMs have no layout. The top's GDS step had drawn the slice SRAMs' M4 supply pins into the top cell,
where a merge of the real SRAM layout by cell name would not replace them. ``flow/common/sram_cells.py`` now
draws the stand-ins into each SRAM's own cell at both levels: the LEF's signal pins and its supply rails, with the
rails starting 64 nm from the pin edge to keep M4.S.2 to the routed wire ends. The cells hold 298, 194 and 249
shapes (fakeregfile_128x64, fakeram7_128x64, fakeram_256x64), and the top and slice cells hold none. Sign-off reads
a cell with metal as layout, so its drc and lvs now see the pins at both levels::

    PASS  drc          3 of 3 items passed, 611 s          (fathom_nx)
    PASS  lvs          7 of 7 items passed, 199 s
        note: traced to their pins, and not checked inside: fakeram7_128x64, fakeregfile_128x64

A reset miss
------------

The bench's new ``slice_resets`` run asserts each reset in each cycle of a slice access. It found a mask write
performed although the pins showed no handshake. cfg_rst_n fell as AWVALID and WVALID rose, the master dropped
both in its own reset, and the AXI slave, whose reset comes two edges later through the synchronizer, acted on
its registered readies alone. The slave now takes a transfer only with its valids still high while its readies
are (``rtl/nx_axi_slave.sv``). The top was synthesized and laid out again (run 4). After routing it read -39.1 ps
at the dispatch table's enable, and the ECO, repairing to 10 ps, ended at -1.1 ps, because the reroute of the
changed nets took 15.5 ps of its repair. The ECO now repairs setup to 30 ps (run 5).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func SS
     - Hold, FF
     - Judged by
   * - 1
     - fire FIFOs without ICGs, 40 ps offset
     - +14.7 ps
     - +1.1 ps
     - sign-off timing
   * - 2
     - hold repair keeping 20 ps of setup
     - stopped in routing, the tree was the same as run 1's
     -
     - flow reports
   * - 3
     - hold repair keeping 100 ps at the tree, ECO hold to 10 ps
     - +39.6 ps
     - +7.0 ps
     - sign-off timing
   * - 4
     - AXI slave fix, top synthesized again
     - -1.1 ps
     - +3.6 ps
     - flow's final report
   * - 5
     - ECO setup to 30 ps
     - +19.0 ps
     - +3.7 ps
     - whole sign-off, SIGNOFF PASS

Before and after
----------------

Before is the sign-off of the layout of c55baf3 and after the whole sign-off runs of run 5, both with sign-off's
parasitics. Setup is at SS and hold at FF. The crossing slacks before were read without an offset, since none
was constrained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top setup, func / xoff / shift
     - +10.1 / +53.8 / +935.8 ps
     - +19.0 / +19.0 / +942.0 ps
   * - Top hold, every mode
     - +1.5 ps
     - +3.7 ps
   * - Slice setup, func / shift
     - +57.8 / +4,581.8 ps
     - +57.8 / +4,581.8 ps
   * - Slice hold
     - +3.6 ps
     - +3.6 ps
   * - Crossing setup, cfg_clk to core_clk / core_clk to cfg_clk
     - +105.5 / +738.3 ps (no offset)
     - +198.1 / +531.8 ps (40 ps offset)
   * - Crossing hold, core_clk to cfg_clk / cfg_clk to core_clk
     - +3.1 / +26.3 ps (no offset)
     - +12.1 / +8.5 ps (40 ps offset)
   * - Static IR drop, top / slice
     - 1.77% / 0.35%
     - 1.77% / 0.35%
   * - DRC markers beyond a stock block's, top / slice
     - 0 / 0
     - 0 / 0
   * - Top cells, synthesized / placed
     - 7,503 / 10,173
     - 7,784 / 10,623
   * - Top cell area
     - 1,419.6 um2
     - 1,452.3 um2
   * - Top power at the workload
     - 99.53 mW
     - 99.73 mW

Not run or not checked
----------------------

* Runs 1 and 3 were judged by sign-off's timing checks alone, and run 4 only by the flow's report.
* The crossing slacks come from a timing session on sign-off's parasitics, not from a sign-off item, since
  sign-off reports one worst path per group.
* The slice was not laid out again. Its hold margin stays at +3.6 ps.
