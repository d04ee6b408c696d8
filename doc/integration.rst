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

* core_clk runs at 850 MHz (1.176 ns), or at 1 GHz (1.000 ns) in the faster
  grade. Token sources, net-memory writes, engines and credit returns all run on
  it.
* cfg_clk runs at half the core_clk rate (425 MHz, or 500 MHz in the faster
  grade) and must be core_clk divided by two outside the block,
  with its rising edges aligned with every other core_clk rising edge. The AXI4-Lite
  master runs on cfg_clk.
* The block times the paths between the two clocks at one core period and has no
  synchronizer on them. The chip's clock tree must deliver the cfg_clk pin within
  40 ps of the core_clk pin, early or late, at every corner. The SDC of every mode
  carries this offset as an uncertainty between the two clocks, on top of the
  35 ps setup and 8 ps hold uncertainty.
* Both clock pins are on the north edge above the east column.

With the 40 ps offset the layout of release 1.7 gives these worst slacks on the
crossing paths (sign-off parasitics of each grade, func mode, ``make
crossing-margin``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Crossing
     - Setup, SS, 850 MHz
     - Setup, SS, 1 GHz
     - Hold, FF
   * - cfg_clk to core_clk (request registers to core_clk registers)
     - +244.2 ps
     - +68.2 ps
     - +24.7 ps
   * - core_clk to cfg_clk (read data and responses to the AXI registers)
     - +412.6 ps
     - +236.6 ps
     - +22.0 ps

The layout therefore tolerates 62.0 ps of offset at both grades, set by the hold
of core_read_data[23]_reg into axi_rdata[23]_reg at FF. The flow repairs the
crossings against 60 ps of hold uncertainty, 12 ps over the sign-off
constraints, so that every crossing keeps at least 15 ps of hold over the
contract. The contract stays at 40 ps. Release 1.6 tolerated 68.6 ps, release
1.5 63.5 ps, release 1.4 70.0 ps, release 1.2 50 ps, and release 1.3, whose
ERROR.queue_full flag was wired in metal from spare cells with no delay cell on
its crossing, 44.9 ps.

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
  UPF describes it with its enables, so no isolation cell is inserted. The
  value writes (vw_valid and vw_data) are clamped by iso_enable_vw, each slice's
  tok_ready by its own bit of iso_enable_ready, and every other slice output by
  iso_enable_fire. The bits of iso_enable_ready equal iso_enable_fire in every
  cycle after reset.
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

``make handoff`` gathers the views that chip integration receives under
``build/handoff``, one folder for each level, and writes a manifest beside them.
Views that the flow already writes are copied. The top's abstract and Liberty,
the power-aware netlists, the hand-off Liberty files and the plain SDC files are
written by stages of their own, which rerun only when the content of an input
changes, as the flow's stages do. On a finished build the rule therefore reruns
no flow stage. It fails when any view is missing or empty, or when a plain SDC
fails its check (see Checks below).

The hand-off holds one top, ``fathom_nx``, and chip integration reads its views.
It has 54 views, 31 of the top and 23 of the slice. One layout of each level
serves both grades, so only the plain SDC files come in two sets, at 1,176 ps
and at 1,000 ps.

fathom_nx
---------

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - File
     - How it is written
   * - GDS
     - fathom_nx.gds
     - Streamed from the final DEF, with the slice's GDS merged.
   * - Abstract
     - fathom_nx.lef
     - write_abstract_lef on the final database. Every layer that the block
       uses (M1 to M9 and the threshold-voltage implants) is blocked over the
       whole outline. Signal pins stay on their edges, on M4 at west and east
       and on M5 at north and south. VDD, VDD_X and VSS have one port for each
       bump of the bump table, made of the M9 strap lengths of the bump's net
       under its 16 um pad.
   * - Liberty
     - fathom_nx_slow.lib, fathom_nx_typical.lib, fathom_nx_fast.lib
     - write_timing_model, one session for each corner, from the functional
       SDC without its set_driving_cell line, with propagated clocks, the final
       parasitics and the slice's Liberty of the same corner. The supply ports
       are then written as pg_pins with a voltage map.
   * - Netlist
     - fathom_nx.v
     - The final stage's netlist, fill and tap cells included.
   * - Power-aware netlist
     - fathom_nx_pg.v
     - write_verilog -include_pwr_gnd on the final database, with the ports
       VDD, VDD_X and VSS. The stage first checks that the slices' VDD pins are
       on VDD_X, every other power pin on VDD and every ground pin on VSS, and
       stops on any other connection.
   * - Parasitics
     - fathom_nx.spef
     - The final stage's extraction.
   * - Constraints
     - fathom_nx_MODE_CORNER.sdc (850 MHz) and fathom_nx_1ghz_MODE_CORNER.sdc
       (1 GHz) for the modes func, xoff and shift and the corners slow, typical
       and fast
     - write_sdc in OpenSTA, in one session for each mode and corner, after the
       final database, the final parasitics and the committed SDC of the mode
       are read at that corner and the clocks are propagated, as the flow
       does after the tree. Every port delay that the committed SDC counts from
       the mean clock arrival names its reference register with
       -reference_pin, and no file is sourced. These are the SDC files that the
       chip reads.
   * - Committed constraints
     - committed/fathom_nx_func.sdc, committed/fathom_nx_xoff.sdc,
       committed/fathom_nx_shift.sdc
     - The committed SDC of each mode, kept for the written reason of every
       exception. The chip does not read them.
   * - UPF
     - fathom_nx.upf
     - The committed UPF of both domains.
   * - Bump table
     - bumps.csv
     - The committed table, which the bump script generates from the
       floorplan.

nx_slice
--------

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - File
     - How it is written
   * - GDS
     - nx_slice.gds
     - Streamed from the final DEF.
   * - Abstract
     - nx_slice.lef
     - The slice's views stage, as the top reads it. M1 to M6 and the implants
       are blocked, and VDD and VSS are the M7 straps.
   * - Liberty
     - nx_slice_slow.lib, nx_slice_typical.lib, nx_slice_fast.lib
     - The slice's views stage, written as the top's are, one session for each
       corner, from the slice's functional SDC. The supply ports are then written
       as pg_pins.
   * - Netlist
     - nx_slice.v
     - The final stage's netlist, fill and tap cells included.
   * - Power-aware netlist
     - nx_slice_pg.v
     - As for the top, with the ports VDD and VSS.
   * - Parasitics
     - nx_slice.spef
     - The final stage's extraction.
   * - Constraints
     - nx_slice_MODE_CORNER.sdc (850 MHz) and nx_slice_1ghz_MODE_CORNER.sdc
       (1 GHz) for the modes func and shift and the corners slow, typical and
       fast
     - As for the top. These are the SDC files that the chip reads.
   * - Committed constraints
     - committed/nx_slice_func.sdc, committed/nx_slice_shift.sdc
     - As for the top. The chip does not read them.
   * - UPF
     - nx_slice.upf
     - The committed UPF.

The power-cycle record is not part of ``build/handoff``. It is kept in
*Power-cycle simulation*.

Corners and modes
-----------------

* Liberty covers SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) in
  the functional mode, at both levels. No Liberty is written for xoff or shift.
* The kit has one set of extraction rules, so one SPEF serves all three
  corners. Sign-off's own extraction at SS, TT and FF gives the same file apart
  from its date line.
* The SDC files cover func, xoff and shift at the top, and func and shift in the
  slice, each at SS, TT and FF. A plain SDC belongs to its corner, because the
  register nearest the mean clock arrival is not the same at every corner. On
  the layout before the closure work (commit cba111c), the top's func SDC of SS
  read at FF gave 222.982 ps of setup slack instead of 222.264 ps.
* Every arc through an SRAM rests on the kit's typical-only SRAM views at every
  corner and is an estimate. This holds for the top's SRAMs and for the slices'
  SRAMs, whose arcs reach the top's Liberty through the slice's.

Notes for integration
---------------------

* Clocks are propagated, so every Liberty arc includes the block's own clock
  tree.
* In the views of the layout before the closure work (commit cba111c), the
  minimum clock-tree arc of core_clk in the top's Liberty read 187 ps at
  SS, 142 ps at TT and 212 ps at FF (rising), which is not in corner order, so
  it must not be used to balance the chip's tree. write_timing_model picks the
  sink of least latency counting a hard block's own clock-tree arc, but writes
  only the delay up to that block's clock pin. At SS and TT that sink is
  u_slice3/core_clk, whose own 156 and 118 ps are left out, and at FF a top
  register is 1 ps earlier and is written in full. The least latency at any
  register, without derates, is 343, 260 and 212 ps. The maximum arc (433, 326
  and 265 ps) is in order.
* The chip reads the plain SDC of the mode and corner that it times. Times are
  in ps and capacitances in fF, as in the kit's Liberty, and the files set no
  units. They propagate the clocks.
* The committed SDC files call at_mean_arrival from the SDC library of the
  sign-off command, and the xoff SDC sources the functional one by its path in
  the repository. They read only from the repository's root with that library
  installed, which is why the chip reads the plain files.
* The abstracts carry no antenna figures. The kit has no antenna rules.
* The UPF names the RTL nets iso_enable_fire, iso_enable_ready[0] to [3] and
  iso_enable_vw as the isolation signals. Synthesis does not keep these names.
  In the netlist each clamp's enable comes from u_power_seq.iso_open_fire_reg,
  u_power_seq.iso_open_ready[k]_reg or u_power_seq.iso_open_vw_reg through the
  scan_mode select.

Manifest
--------

``build/handoff/MANIFEST.tsv`` has one row for each view: its path under
``build/handoff``, its size in bytes, its MD5 checksum, the stage or committed
file that made it, whether the chip reads it (chip_reads, no for the committed
SDC files), the commit (``git rev-parse HEAD`` when make ran) and
whether the tree was clean or dirty. It is written at every run. Because each
stage reruns whenever an input's content differs, a clean tree means that every
view follows from that commit's files and the installed tools. Files under
``build/handoff`` that the manifest does not list, such as the committed SDC
copies of an earlier layout of the folder, are removed when it is written.

Checks
------

make checks the supply connections of the power-aware netlists, one strap or
more under every bump, no empty view and every plain SDC. For the last, OpenSTA
reads each plain SDC on the hand-off netlist, SPEF and Liberty of its level at
its corner. The check fails on any message while the SDC is read, on a source,
read_sdc or include command in it, on a cell other than fill and tap cells that
has no Liberty, and on a worst setup or hold slack that is not the one that the
committed SDC gave on the final database when the plain SDC was written
(compared to 0.001 ps). We made it fail once for each of these causes on altered
copies of a slice SDC.

The table gives the worst slack of ``make handoff`` at 850 MHz in the clean clone
of release 1.7 (commit 89f2f37), in ps, which is the same for the committed and
the plain SDC of every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - fathom_nx func
     - 122.378
     - 239.726
     - 297.339
     - 30.969
     - 17.962
     - 10.019
   * - fathom_nx xoff
     - 123.503
     - 254.419
     - 323.640
     - 30.969
     - 17.962
     - 10.019
   * - fathom_nx shift
     - 991.426
     - 1048.155
     - 1079.417
     - 30.969
     - 17.962
     - 10.019
   * - nx_slice func
     - 105.208
     - 200.225
     - 244.263
     - 31.118
     - 19.174
     - 9.093
   * - nx_slice shift
     - 4629.209
     - 4724.226
     - 4768.262
     - 31.118
     - 19.174
     - 9.093

On the views of release 1.0 (commit ae8e6ae), check_setup on the plain SDC files
of SS listed pwr_req in func and xoff, which has a set_max_delay bound and no
output delay, and in shift 1,584 endpoints that scan_en deselects or holds behind
open clock gates, which plain OpenSTA leaves untimed. The slice's files gave no
entry. Sign-off counts none.

We ran the checks below by hand on the views of ``make handoff`` at commit
cba111c.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - Check
     - Result
   * - Abstracts
     - Read back into OpenROAD with the technology LEF. Pins compared with the
       final database's ports, and the top's supply ports with the bump table.
     - Top: 1,510 pins, none missing or of another direction. Every signal pin
       is on the edge that the specification gives. 15 ports for 15 bumps
       (VDD 3, VDD_X 4, VSS 8), each on its bump's net, with as many straps as
       the table's feed points give. Slice: 484 pins, none missing.
   * - GDS and abstracts
     - Top cell's extent in KLayout against the abstract's size.
     - 164.538 x 246.780 um and 106.974 x 54.540 um, equal.
   * - Liberty
     - Read into OpenSTA with the abstract. Signal pins compared with the
       ports. Clock-to-output arcs compared across corners. The top's cell
       timed in a wrapper at each corner.
     - Top 1,507 and slice 482 signal pins, none missing, extra or of another
       direction; supply ports only as pg_pins. Every clock-to-output arc (1,466
       at the top, 462 in the slice) is slowest at SS and fastest at FF.
       vw0_valid at 3 fF: 546, 401 and 319 ps.
   * - Netlists
     - Both netlists of each level read with the LEFs and linked, supply
       connections counted.
     - Top: 299,872 instances in each netlist. VDD 299,868 pins (cells and top
       SRAMs), VDD_X 4 (the slices), VSS 299,872. Slice: 93,401 instances, VDD
       and VSS 93,401 pins each. No supply pin is left open.
   * - Parasitics
     - Read with the routed netlist, annotation reported, file compared with
       sign-off's extraction.
     - Every driver is annotated except the tree's dummy loads, which drive no
       wire (36 at the top, 218 in the slice). Same as sign-off's files apart
       from the date line.
   * - UPF
     - Names compared with the final netlist.
     - u_slice0 to u_slice3 exist. The isolation signals are RTL nets, which
       the netlist does not keep. OpenROAD's read_upf stops at
       create_supply_port, so no tool read the files.

Not checked:

* No chip-level LVS, DRC or antenna run has used the abstract or the
  power-aware netlist, and the power-aware netlist has not been compared with
  the GDS.
* The top's Liberty has not been compared with flat timing of the two netlists,
  and the obstructions of the abstracts have not been compared with the GDS.
* The pg_pin form of the Liberty and the plain SDC files were read by OpenSTA
  alone. write_sdc keeps no comment, so the written reason of each exception is
  only in the committed SDC files.
