# Fathom-NX

Fathom-NX is the inbound cross-chip net exchange of an emulation chip, in ASAP7 at 850 MHz, with a second
speed grade at 1 GHz. Nets that cross chips arrive as 168-bit tokens on four link ports. For each token the
block writes the net value to the compute array's net memory exactly 8 cycles later, sets the token's slot
bit in its partition's arrival word, and fires the partition when the word holds every bit of the partition's
expected-input mask. Fired partitions are looked up in a dispatch table and queued for 16 compute engines,
which take them as their credits allow.

The block has two levels. The slice (`nx_slice`) is hardened once and placed four times on the switched
rail VDD_X. The top (`fathom_nx`) stays on VDD and holds the fire merge, dispatch table, ready queues,
AXI4-Lite configuration, power sequencer and the clamps on every slice output. One layout of each level
serves both grades: the flow builds it at 1 GHz, and each grade signs it off with its own period. The table
gives release 1.7, which re-evaluates a partition after every mask write and has both levels laid out again over
that change, and which a clean clone signed off at both grades in one run of `make signoff`.

![Routed top level](runs/fathom_nx_route.png)

| target | limit | 850 MHz | 1 GHz | run |
|---|---|---|---|---|
| Token rate, per port | 1 per cycle | 1.00 | 1.00 | bench `workload` |
| Dispatch rate | 1 per cycle | 1.00 | 1.00 | bench `workload` |
| Dispatch rate, port 0 alone, one-input masks | 1 per cycle | 1.00 | 1.00 | bench `single_port` |
| Value write after acceptance | exactly 8 cycles | 8 in 9,264 of 9,264 | 8 in 9,264 of 9,264 (bench at 1.000 ns) | sign-off goals, `make latency` |
| Dispatch after completing token, without contention | 9 to 14 cycles | 11 in 512 of 512 | 11 | `make latency`, sign-off goals |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 (release 1.4: 25 ps at 1 GHz) | +105.2 ps | +39.2 ps | sign-off of each grade |
| Slice hold slack, FF | >= 0 (release 1.4: 8 ps) | +9.1 ps | +9.1 ps | sign-off of each grade |
| Top setup slack, SS | >= 0 (release 1.4: 25 ps in func at 1 GHz) | +122.4 ps (func), +123.5 ps (xoff), +991.4 ps (shift) | +34.4 ps (func), +35.5 ps (xoff), +815.4 ps (shift) | sign-off of each grade |
| Top hold slack, every mode, FF | >= 0 (release 1.4: 8 ps) | +10.0 ps | +10.0 ps | sign-off of each grade |
| Clock pin offset, cfg_clk against core_clk | 40 ps either way, held by the chip (release 1.4: tolerate 55 ps) | tolerates 62.0 ps | tolerates 62.0 ps | `make crossing-margin` |
| Flat timing across both levels | >= 0 (release 1.4: hold 5 ps, setup 20 ps at 1 GHz) | setup +111.4 ps, hold +9.1 ps | setup +23.4 ps, hold +9.1 ps | `make flat-timing` |
| Slice clock arrival against the top's | within 30 ps (release 1.4: 15 ps, spread 10 ps) | -10.2 to -8.7 ps (SS), +7.8 to +8.3 ps (FF), spread 1.5 ps | same layout | `make flat-timing` |
| Static IR drop, slice (VDD, VSS) | <= 0.5% | 0.39%, 0.35% | 0.46%, 0.41% | sign-off of each grade |
| Static IR drop, top (VDD, VDD_X, VSS) | <= 1.9% (release 1.4: VSS at 1 GHz 1.85%) | 1.40%, 1.17%, 1.48% | 1.64%, 1.38%, 1.74% | sign-off of each grade |
| Power at the workload, TT | none | slice 18.5 mW, top 98.9 mW | slice 21.6 mW, top 116.0 mW | sign-off power |
| Slice utilization | 53% (release 1.4: at most 55.6%, 466 hold-delay cells) | outline drawn at 53% at RTL freeze; the final layout reads 55.11% with 274 HB4xp67 | same layout | `make utilization` |
| Channels between slices | <= 12 um | 8.10 um | same layout | `make utilization` |
| Spare cells | every flip-flop within 20 um of a cluster | slice 8 clusters, 104 cells, largest distance 19.01 um; top 10 clusters, 142 cells, 19.05 um; none used | same layout | `make spares` |
| SLVT share | <= 28% per level | slice 0.2%, top 0.0% | same layout | `make slvt-share` |
| Slice cells | at most 27,000 (twice the first synthesis) | 13,344 synthesized | same | sign-off of nx_slice |
| Top cells | at most 15,000 (twice the first synthesis) | 7,754 synthesized | same | sign-off of fathom_nx |
| Slice outline, fixed at RTL freeze | at most 5,834.4 um2 (106.974 x 54.540 um) | 5,834.36 um2 | same | sign-off of nx_slice |
| Top outline, fixed at RTL freeze | at most 40,604.7 um2 (164.538 x 246.780 um) | 40,604.69 um2 | same | sign-off of fathom_nx |
| Mutants caught, all and control | >= 85%, >= 70% | top 93%, 100%; slice 100%, 90% | same | sign-off of each level |
| Coverage, lines and branches | >= 90% | top 100%, 98%; slice 100%, 100% | same | sign-off of each level |
| DRC and LVS, both levels | no marker, no fault | none | none | sign-off of each level |
| Power-cycle simulation on the final netlist | no unknown at top flops or outputs | pass (11 switch-offs, 6,417 samples, 0 unknown) | same netlist | `make powercycle` |
| Scan shift through every chain | pattern out after chain length | pass, every chain of both levels, 1,625 top flip-flops checked | same netlist | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass, 0 unknown in 347 samples, with a mask write before start | same RTL | `make xcheck` |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review table
in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the protocol models in
`doc/models.rst`.

## Release 1.7

Release 1.7 has the flow and RTL of commit 89f2f37. It changes the slice's scoreboard and lays both levels
out again over it, with the flow of release 1.6. Every mask write now queues a re-evaluation of its partition in
epoch 0 and then in epoch 1, ahead of the skid head. An epoch whose arrival word holds every bit of the non-zero
new mask fires at the write, its word is cleared and its fire is dispatched like any other (*Fathom-NX
Specification*, section Re-evaluation after a mask write). A write that dropped the slots still missing from an
open round therefore fires that round at once, and the next round fires on its own last token. A second write while a re-evaluation waits for room in the fired-partition buffer turns the queue into one pass
over all 256 partitions and epochs, so no waiting partition is lost. Tokens and rounds without a mask write behave
as before.

The reference model, the scoreboard's Murphi model and the interface (*Fathom-NX Ports and Registers*, section
Requests that meet) follow the same rule. The testbench's config run has both cases of the fault, the mask race
on two slices, a write that fires both epochs and the pass with slice 0's buffer full, and every new check fails
on release 1.6's scoreboard. The four-state reset check writes a mask before CTRL.start, since the change's review
found that the first write after power-up took an unwritten skid entry's slot into the merge in that simulation.
Review rows M1 and V1 to V5 are in the design review, and the run record is `runs/scoreboard_reevaluation.rst`.

Both layouts come from release 1.6's flow on the new RTL. The slice's utilization went from 54.92% to 55.11% and
its setup at 1 GHz from +41.4 ps to +39.2 ps, still on the rst_n input, and its routed ECO found nothing to repair.
The top's hold repair put 97 HB4xp67 on the token inputs in the west strip against release 1.6's 661, so its VDD
drop at 1 GHz fell from 1.89% to 1.64%. The flat setup at 1 GHz came down from +29.1 ps to +23.4 ps, on scan_in[2]
into slice 0's first scan flop.

A clean clone at 89f2f37, with the locked files beside it, ran `make signoff THREADS=12` into an empty build
folder from 00:51 to 02:17, and make ended with exit status 0. It gave SIGNOFF PASS on nx_slice, fathom_nx,
nx_slice_1ghz and fathom_nx_1ghz, the record check passing against the rows of 5c9789d, and every project check
passed at both grades: the floorplan check, the power-cycle, scan-shift and four-state reset simulations, flat
timing, SLVT share, utilization, clock report, crossing margin, latency and spares. `signoff run --release` and
`make handoff` ran afterwards in the same clone (`runs/release.rst`).

## Earlier releases

| release | commit | content | record |
|---|---|---|---|
| 1.6 | 43d0369 | flow and RTL of 87e8c99: the slice's scan chain from its earliest clock leaf, input hold cells behind the port buffers, the top's clock trim on routed parasitics | `runs/release.rst`, `runs/flat_scan_balance.rst` |
| 1.5 | 6ed4ae8 | the scoreboard's revised fire rule, both levels laid out again; flat timing open, and no clean clone's make signoff in one pass | `runs/release.rst`, `runs/scoreboard_mask_write.rst` |
| 1.4 | 34b3c2d | revision 1.3 folded into the RTL, top clock trunk, slice SRAM clock feeds; the top's 1 GHz setup goal and the flat timing margins were open | `runs/release.rst`, `runs/top_clock_trunk.rst` |
| 1.3 | e7ba812 | release 1.2 with the metal-only ECO that adds ERROR.queue_full | `runs/eco_queue_full.rst` |
| 1.2 | 6ed5892 | spare cells in both levels, two M5 straps against the top's VSS drop | `runs/spares.rst`, `runs/top_vss_drop.rst` |
| 1.1.1 | a686118 | the top's tree balanced on the slices' mean flip-flop arrival, closing flat timing | `runs/flat_timing_clock.rst` |
| 1.1 | dafb8b8 | the 1 GHz grade on the same layouts; flat timing open | `runs/grade_1ghz_layout.rst` |
| 1.0.1 | 33fda10 | the 850 MHz grade, rebuilt exactly on a second machine | `runs/column_route.rst` |

Each was built and judged by a clean clone of its own commit, as `runs/release.rst` records. Release 1.3's metal-only
ECO, its RTL and testbench patches and its configurations run at e7ba812. They left the tree when release 1.4
folded the change into the RTL.

## The 1 GHz grade

The grade runs core_clk at 1.000 ns and cfg_clk at 2.000 ns, with the same RTL, ports, pin positions, outline,
bump table and layers as the 850 MHz grade (*Fathom-NX Specification*, section The 1 GHz grade). Its
configurations are `signoff/nx_slice_1ghz.toml` and `signoff/fathom_nx_1ghz.toml`. The constraint files take the
period from `CORE_PERIOD_PS`, every flow stage builds at 1,000 ps, and `make handoff` writes the plain SDC of each
grade beside the shared views. These changes brought it to the sign-off command's pass:

- RTL, each with a proof (`make formal`), a review row and the locked testbench passing: the head lookup result's
  queue-full bit became a register; the configuration address is decoded on the cfg_clk side, so the cfg_clk to
  core_clk crossing runs from register to register; each tok_ready clamp has its own copy of the fire-side
  isolation register.
- Slice: each SRAM clock pin has its own buffer, and the arrival SRAMs' read clock arrives about 40 ps early,
  which the merge path uses (`runs/grade_1ghz_layout.rst`).
- Top: the tok_ready clamps stand beside their pins, the fire clamps' enable gets one buffer for each slice, the
  value-write bands are clocked from inside, scan_mode is buffered at its pin, and the ECO runs two rounds and keeps
  the clock wires when it has to route every net again (`runs/grade_1ghz_layout.rst`).
- Top grid: M7 straps at twice the density over the column's SRAMs took 15% off the top's drop
  (`runs/top_grid_1ghz.rst`).
- Top clock: the tree is balanced on the slices' mean flip-flop arrival at the edge that each slice pin sees, the
  slice clock gates are ICGx5, and each slice's scan input is driven by a BUFx6f. This closed the flat timing
  check (`runs/flat_timing_clock.rst`).

The cfg_clk to core_clk contract stays at 40 ps for both grades. Release 1.7's layout tolerates 62.0 ps, set by the
hold side of the core_clk to cfg_clk crossing (*Fathom-NX Integration Notes*, section Clocks).

## What stays open

- The trunk's tracks are not reserved before placement as planned. The trunk is routed after the global route's
  repairs, since routed first it read as ideal wires in every later estimate, so global route counts its demand on
  the stock layers (`runs/top_clock_trunk.rst`).
- The slice's Liberty has its input constraints for an ideal edge at the pin, so the top alone reads paths into
  a slice more hopefully than the flat timing: +35.2 ps against +12.3 ps at 1 GHz in the clone of b50b932, on a
  cfg_clk to core_clk path into slice 3. Release 1.7 reads +23.4 ps flat, on scan_in[2] into slice 0's first
  scan flop, and that margin rests on how the hold repairs of both levels lay out such paths. A slow view
  written at the top's 80 ps edge closed most of that gap in a probe (`runs/flat_scan_balance.rst`), and no
  layout uses it yet.
- The top's hold repair on the 168 token inputs sits at the edge of its margin, so a few picoseconds of the tree
  stage's estimate decide whether each input takes an HB4xp67 in the west strip. Release 1.7's layout put 97 such
  cells there, against 661 in release 1.6 and 401 in release 1.5, and nothing in the flow sets that count on
  purpose. The top's VDD drop at 1 GHz fell from 1.89% to 1.64% with it.
- Both levels' routed ECOs can stop with DRT-1231 on a pin that the ECO did not touch. The top moves cells off the
  router's tile lines after placement, the slice does not, and both then route every data net again with the
  clock wires kept. Neither level of release 1.7 took that fallback: the slice's ECO found no endpoint under its
  margins and left the database unchanged.
- Margins that are still thin: the flat setup at 1 GHz (+23.4 ps against 20 ps), the slice's VDD drop at 1 GHz
  (0.46% against 0.5%), the slice's hold (+9.1 ps) and the top's (+10.0 ps), the slices' clock arrival at SS
  (-10.2 ps against 15 ps) and the crossing tolerance (62.0 ps against 55 ps).
- Every figure that passes through an SRAM rests on the kit's typical-only views and is an estimate, and the
  GDS holds stand-in cells for the SRAMs, which the real layout replaces by cell name (*Fathom-NX Integration
  Notes*, section SRAM layout). The merged GDS must be checked again.
- The UPF is read by no tool of this flow, since OpenROAD's reader stops at its supply ports. The clamps are RTL
  logic and are tested and proved as such.
- The rebuilds repeat exactly on machines of this kind at the pinned thread counts. No run has tested another
  thread count or another tool version.
- Surviving mutants (two in each level's run) cannot change any behaviour that the specification fixes. The
  draws of release 1.7 hold mutants of the re-evaluation queue, all caught. These and the other known gaps of the
  verification, among them the stale-head case that only the proof catches, are listed in the specification,
  section Listed weaknesses.
- No chip-level DRC, LVS or timing has read the hand-off views. The checks made on each view are listed in the
  integration notes, section Hand-off views.

## Building

The project needs the installed tools: `signoff` (the sign-off command, which judges every level), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur, which CI does not run.

| command | what it does |
|---|---|
| `make test` | the CI test (about 7 minutes): lint, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through placement, `signoff run --early` on both levels and both grades, and the floorplan check |
| `make nx_slice-gds`, `make fathom_nx-gds` | each level to GDS, one database per stage under `build/` |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command on each and the project's own checks, for the 850 MHz grade and then the 1 GHz grade |
| `make formal` | the proofs of the head result's queue-full bit, of the configuration decode registers, of the tok_ready clamps' isolation registers and of ERROR.queue_full, with a self-test of each (`make formal-selftest`; SymbiYosys, outside CI) |
| `make handoff` | the hand-off views under `build/handoff` with their manifest: GDS, LEF, Liberty, netlists, SPEF, the SDC of each grade, UPF and the bump table, for the slice and the top |
| `make nx_slice-views` | the slice's LEF and Liberty views for the top, and its mean clock arrival for each edge at its clock pin |
| `make sim` | every testbench run |
| `make powercycle scan-shift xcheck` | the netlist simulations |
| `make flat-timing slvt-share utilization clock-report latency spares` | the targets that the sign-off command does not measure |
| `make spare-pictures` | each level's spare clusters drawn from its final DEF into runs/ |
| `make path-reports` | the worst-path excerpts of both levels and both grades from the last sign-off runs into runs/ |
| `make model` | the Murphi models |

`.ci/run` installs what CI needs and runs `make test`.
