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

With the 40 ps offset the layout of release 1.6 gives these worst slacks on the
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
     - +230.8 ps
     - +54.8 ps
     - +29.6 ps
   * - core_clk to cfg_clk (read data and responses to the AXI registers)
     - +395.5 ps
     - +219.5 ps
     - +28.6 ps

The layout therefore tolerates 68.6 ps of offset at both grades, set by the hold
of core_ack_reg into axi_bvalid_reg at FF. The flow repairs the crossings against
60 ps of hold uncertainty, 12 ps over the sign-off constraints, so that every
crossing keeps at least 15 ps of hold over the contract. The contract stays at
40 ps. Release 1.5 tolerated 63.5 ps, release 1.4 70.0 ps, release 1.2 50 ps,
and release 1.3, whose ERROR.queue_full flag was wired in metal from spare cells
with no delay cell on its crossing, 44.9 ps.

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

The table gives the worst slack of ``make handoff`` in the clean rebuild of
release 1.0 (commit ae8e6ae), in ps, which is the same for the committed and the
plain SDC of every mode and corner.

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
     - 19.027
     - 153.803
     - 219.590
     - 29.314
     - 17.665
     - 3.746
   * - fathom_nx xoff
     - 19.027
     - 203.421
     - 286.766
     - 29.314
     - 17.665
     - 3.746
   * - fathom_nx shift
     - 941.963
     - 1010.084
     - 1046.798
     - 29.314
     - 17.665
     - 8.065
   * - nx_slice func
     - 57.779
     - 169.225
     - 222.030
     - 28.523
     - 15.330
     - 3.570
   * - nx_slice shift
     - 4581.780
     - 4693.226
     - 4746.031
     - 28.523
     - 15.330
     - 3.570

check_setup on the plain SDC files of SS lists pwr_req in func and xoff, which
has a set_max_delay bound and no output delay, and in shift 1,584 endpoints that
scan_en deselects or holds behind open clock gates, which plain OpenSTA leaves
untimed. The slice's files give no entry. Sign-off counts none.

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
