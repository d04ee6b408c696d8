============================
Fathom-NX Integration Notes
============================

Fathom-NX sits between the four link ports and the compute array. Its west edge
faces the link ports, its east edge the net memory and the 16 compute engines,
and its north edge the configuration bus, the clocks, the resets and the VDD_X
regulator. Ports, budgets and registers are given in *Fathom-NX Ports and
Registers*. These notes cover what the chip must provide around the block.

Clocks
======

* core_clk runs at 850 MHz (1.176 ns). Token sources, net-memory writes, engines
  and credit returns all run on it.
* cfg_clk runs at 425 MHz and must be core_clk divided by two outside the block,
  with its rising edges aligned with every other core_clk rising edge. The AXI4-Lite
  master runs on cfg_clk.
* The block times the paths between the two clocks at one core period with both
  pins rising together, and has no synchronizer on them. The chip's clock tree
  must therefore deliver the two pins with an offset well inside the 35 ps setup
  and 8 ps hold uncertainty.
* Both clock pins are on the north edge above the east column.

Resets
======

core_rst_n and cfg_rst_n are active low and may be asserted and released
asynchronously. Each must stay low for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Effect alone
   * - core_rst_n
     - 8 core_clk cycles
     - Slices powered down (pwr_req low), queues, credits and control registers
       cleared, tokens in flight lost. The dispatch table keeps its contents.
   * - cfg_rst_n
     - 4 cfg_clk cycles
     - AXI interface to idle. Traffic is not affected.

After core_rst_n the block starts with VDD_X requested off, so software must
power it up again.

Regulator
=========

The slices are on VDD_X, which the board regulator switches. The block drives
pwr_req from an always-on register and reads pwr_good through a synchronizer, so
both may be treated as asynchronous. The regulator must meet these rules:

* VDD_X is in regulation whenever pwr_good is high.
* pwr_good may fall at any time, but VDD_X must stay in regulation for at least
  8 core_clk cycles (9.4 ns) after pwr_good falls. The block closes its clamps
  within 5 edges of the fall.
* pwr_good must fall after pwr_req falls. The block does not raise pwr_req again
  until it has seen pwr_good low, so a regulator that keeps pwr_good high blocks
  the next power-up.
* pwr_req is held high whenever scan_mode is high.

VDD and VDD_X are both 0.7 V nominal and share VSS.

Bring-up and power-down
=======================

Masks are held in slice SRAMs on VDD_X and are cleared at every power-up. They
must be loaded after every power-up and before CTRL.start.

#. Write ENGINE_CREDIT for every engine and every dispatch-table entry in use.
   Table entries are written low half first, and the high-half write commits
   the entry.
#. Set CTRL.power and wait until STATUS.state reads ON (4).
#. Write the expected-input mask of every partition in use.
#. Set CTRL.start. Token ports become ready a few cycles later.

For an orderly power-down, clear CTRL.power and wait until STATUS.state reads
OFF (0). Every token accepted before that has its value write, and every fired
partition has reached the ready queues. A forced power-down (CTRL.force) does not
wait for the slices to drain, and FLUSHED gives the number of fires dropped from
the top. Each slice's OCCUPANCY can be read before forcing.

If pwr_good falls while the slices are on, ERROR.pwr_lost is set, FLUSHED counts
the fires dropped and the block returns to OFF without a core reset. Software
clears ERROR and powers up again as above.

Credits
=======

Each engine returns credits on its own bit of credit. A bit high at a rising
edge returns one credit, and a bit held high returns one at every edge. The
count starts at the value written to ENGINE_CREDIT, which should be the number of
dispatches that the engine can hold, at most 15. Credits beyond 15 are dropped.
disp has no ready, so the engine must take every dispatch that its credits allow.

Value writes have no ready either. The net memory must take one write per port
in every cycle.

Scan
====

* scan_mode is static and must be high through every scan test. It holds
  pwr_req high and lets the raw pwr_good open the clamps, so slice outputs reach
  the top only while VDD_X is good.
* The tester waits for pwr_good before it shifts the slice chains.
* scan_en is the shift enable. It also holds the slice clock gates open.
* Shift runs at 100 MHz on core_clk and cfg_clk.
* There are six chains. Chain 0 is the top's core_clk chain, chain 1 the top's
  cfg_clk chain, and chains 2 to 5 are slices 0 to 3. Their lengths are recorded
  after scan insertion.
* scan_mode and scan_en must be low in functional use.

Power domains
=============

The UPF has two power domains. The top, with its SRAMs, the clamps, the slice
clock gates and the west strip, is on VDD and always on. The four slices and
their SRAMs are on VDD_X, which is switched off-chip, so the block has no power
switch.

* Isolation is ordinary AND logic in the RTL, on VDD, with clamp value 0. The
  UPF describes it with its two enables, so no isolation cell is inserted.
* No level shifter is needed, because both rails are 0.7 V.
* Nothing is retained. Slice state is lost at every power-down.
* Signals from the top into the slices are held at their inactive values while
  VDD_X is off (slice clocks stopped low, rst_n, run, cfg_req and fire_credit
  low).

Bumps
=====

Supply bumps sit on a 50 um grid over the block, with VDD_X and VSS over the
slices, VDD and VSS alternating over the east column and none over the west
strip. VDD_X bumps are only over the slices, one over each. The final outline
has 15 bumps (3 VDD, 4 VDD_X, 8 VSS). The bump assignment, with the net and
position of each bump, is the generated table of the top's flow
(``bumps.csv``, written by its bump script from the final floorplan), and the
chip's bump plan must follow it. ``make handoff`` copies it with the other views.

SRAM layout
===========

The kit has no layout for its SRAMs. Each level's GDS therefore holds a
stand-in cell for every SRAM, named as the macro, which draws the macro's LEF
pins on M4 (GDS layer 40, datatype 0) and nothing else. The cells are the same
in the slice's GDS and in the top GDS, and no SRAM shape lies in the nx_slice or
fathom_nx cell.

.. list-table::
   :header-rows: 1
   :widths: 25 27 16 16 16

   * - Cell
     - Placed in
     - Signal pins
     - Supply rails
     - Shapes
   * - fakeregfile_128x64
     - nx_slice (2), fathom_nx (2)
     - 210
     - 88
     - 298
   * - fakeram7_128x64
     - nx_slice (1)
     - 138
     - 56
     - 194
   * - fakeram_256x64
     - fathom_nx (2)
     - 139
     - 110
     - 249

* Signal pins are the LEF's 24 by 24 nm squares at the macro's pin edge. They
  are drawn because sign-off reads a cell with any metal as layout, not as a
  black box, and traces every routed pin onto that metal.
* The VDD and VSS rails are the LEF's 96 nm rails, but they start 64 nm from the
  pin edge instead of 48 nm. Routed wires end on the signal pins, and the
  shorter rails keep the 40 nm M4 end spacing (M4.S.2) to them. At the far edge
  the rails end where the LEF's do.

The real SRAM layout is merged by cell name and replaces the stand-ins. Its
rails must lie under every via that the M5 straps drop onto them. If they start
at 48 nm, as in the LEF, they come closer to the routed wire ends than M4.S.2
allows, so the merged GDS must be checked again for that rule.

Hand-off views
==============

make builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Contents
   * - nx_slice abstract and GDS
     - LEF abstract with supply pins on M7, GDS
   * - fathom_nx GDS
     - top GDS with the slice placed four times
   * - Liberty
     - timing model of each level at SS, TT and FF
   * - netlists
     - final Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of each level by mode (func, xoff, shift)
   * - UPF
     - the two power domains and the isolation
   * - bump assignment
     - net, x and y of every bump
   * - power-cycle record
     - the result of the power-cycle simulation on the final netlist

The SRAMs have typical timing views only, so every timing figure that rests on
them, including the Liberty arcs through them, is an estimate.
