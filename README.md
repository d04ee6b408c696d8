# Fathom-NX

Fathom-NX is the inbound cross-chip net exchange of an emulation chip, in ASAP7 at 850 MHz. Nets that cross
chips arrive as 168-bit tokens on four link ports. For each token the block writes the net value to the
compute array's net memory exactly 8 cycles later, sets the token's slot bit in its partition's arrival
word, and fires the partition when the word matches the partition's expected-input mask. Fired partitions
are looked up in a dispatch table and queued for 16 compute engines, which take them as their credits allow.

The block has two levels. The slice (`nx_slice`) is hardened once and placed four times on the switched
rail VDD_X. The top (`fathom_nx`) stays on VDD and holds the fire merge, dispatch table, ready queues,
AXI4-Lite configuration, power sequencer and the clamps on every slice output.

![Routed top level](runs/fathom_nx_route.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review table
in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the protocol models in
`doc/models.rst`.

## Status

RTL is frozen, and the outline with it: 164.538 x 246.780 um. The figures below come from `make signoff` run in
clean checkouts of commits f863fb8 and 8e4b0db, which rebuilt both levels to GDS, gave SIGNOFF PASS at each level
and passed every project check, with byte-identical databases and the same figures (`runs/rebuild.rst`). The
figures in `runs/signoff.csv` were recorded by whole sign-off runs on the same databases.

The design is not signed off now. The testbench has since gained the `slice_resets` run, which fails on one case:
a mask write presented as cfg_rst_n falls is performed although the pins show no handshake. The top's bench and
gate-level checks of that run, and its coverage and mutant checks, which need every run to pass, stand open in
`signoff/pending` until the RTL is fixed. The slice still passes its bench.

| target | limit | measured | run |
|---|---|---|---|
| Token rate, per port | 1 per cycle | 1.00 | bench `workload` |
| Dispatch rate | 1 per cycle | 1.00 | bench `workload` |
| Dispatch rate, port 0 alone, one-input masks | 1 per cycle | 1.00 | bench `single_port` |
| Value write after acceptance | exactly 8 cycles | 8 in 9,264 of 9,264 | `make latency` (bench `workload`) |
| Dispatch after completing token | 9 to 14 cycles without contention | 11 in 512 of 512 | `make latency` (bench `latency`, added after the rebuilds) |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 | +57.8 ps | sign-off of nx_slice |
| Slice hold slack, FF | >= 0 | +3.6 ps | sign-off of nx_slice |
| Top setup slack, func, xoff and shift, SS | >= 0 | +10.1 ps (func), +53.8 ps (xoff), +935.8 ps (shift) | sign-off of fathom_nx |
| Top hold slack, every mode, FF | >= 0 | +1.5 ps | sign-off of fathom_nx |
| Flat timing across both levels | >= 0 | setup +7.1 ps, hold +1.5 ps | `make flat-timing` |
| Slice and top registers' mean clock arrival | one mean | within 10.4 ps at SS | `make flat-timing` |
| Static IR drop, slice | <= 0.5% | 0.35% | sign-off of nx_slice |
| Static IR drop, top (VDD, VDD_X, VSS) | <= 1.9% | 1.77% (worst net) | sign-off of fathom_nx |
| Slice utilization | 53% | 55.2% | `make utilization` |
| Channels between slices | <= 12 um | 8.10 um | `make utilization` |
| SLVT share | <= 28% per level | slice 0.2%, top 0.0% | `make slvt-share` |
| Slice cells | at most 27,000 (twice the first synthesis) | 13,337 synthesized | sign-off of nx_slice |
| Top cells | at most 15,000 (twice the first synthesis) | 7,503 synthesized | sign-off of fathom_nx |
| Slice outline, fixed at RTL freeze | at most 5,834.4 um2 (106.974 x 54.540 um) | 5,834.36 um2 | sign-off of nx_slice |
| Top outline, fixed at RTL freeze | at most 40,604.7 um2 (164.538 x 246.780 um) | 40,604.69 um2 | sign-off of fathom_nx |
| Mutants caught, all and control | >= 85%, >= 70% | 93%, 100% (top) | sign-off of fathom_nx |
| Coverage, lines and branches | >= 90% | 100%, 97.9% | sign-off of fathom_nx |
| DRC and LVS, both levels | no marker, no fault | none | sign-off of each level |
| Power-cycle simulation on the final netlist | no unknown at top flops or outputs | pass | `make powercycle` |
| Scan shift through every chain | pattern out after chain length | pass, 7 chains | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

What is left to watch:

- The kit's SRAMs have no layout, so the GDS step of each level draws stand-in pins from their LEF into each
  SRAM's own cell (*Fathom-NX Integration Notes*, section SRAM layout). These cells replace the supply pins that
  the signed-off top GDS still holds in its top cell over the slices. Sign-off has not yet been run on GDS with
  the stand-in cells. The kit's KLayout deck, run by hand over every SRAM at both levels, finds no marker that
  stock blocks do not have.
- The `slice_resets` miss above. The AXI slave raises AWREADY and WREADY one cycle after it sees both valids and
  acts on them without looking at the valids again, so a master that drops its valids in reset still gets the
  write performed.
- The top's first whole run on this layout found 88 M4.S.2 markers, which came from the SRAM supply pins that
  the GDS step draws over the slices (the kit's SRAMs have no layout). The pins now stop at their last via
  pad, and the signed-off run finds none.
- Hold at FF has 1.5 ps to spare at the top and 3.6 ps in the slice, a thin margin.
- Runs repeat exactly at the pinned thread counts. Two rebuilds from clean checkouts wrote byte-identical
  databases at every stage of both levels, once the slice's SRAMs were taken in name order in the clock stage.
- The UPF is read by no tool of this flow. The clamps are RTL logic and are tested and proved as such.
- Five surviving mutants cannot change any behaviour that the specification fixes. They and the other
  known gaps of the verification are listed in the specification, section Listed weaknesses.
- Every figure that passes through an SRAM rests on the kit's typical-only views and is an estimate.

## Building

The project needs the installed tools: `signoff` (the sign-off command, which judges every level), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur, which CI does not run.

| command | what it does |
|---|---|
| `make test` | the CI test (about 5 minutes): lint, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through placement, `signoff run --early` on both levels and the floorplan check |
| `make nx_slice-gds`, `make fathom_nx-gds` | each level to GDS, one database per stage under `build/` |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command on each and the project's own checks (hours) |
| `make handoff` | the hand-off views under `build/handoff` with their manifest: GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and the bump table |
| `make nx_slice-views` | the slice's LEF and Liberty views for the top |
| `make sim` | every testbench run |
| `make powercycle scan-shift xcheck` | the netlist simulations |
| `make flat-timing slvt-share utilization clock-report latency` | the targets that the sign-off command does not measure |
| `make model` | the Murphi models |

`.ci/run` installs what CI needs and runs `make test`.
