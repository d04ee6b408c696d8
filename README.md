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

| target | limit | measured | run |
|---|---|---|---|
| Token rate, per port | 1 per cycle | 1.00 | bench `workload` |
| Dispatch rate | 1 per cycle | 1.00 | bench `workload` |
| Dispatch rate, port 0 alone, one-input masks | 1 per cycle | 1.00 | bench `single_port` |
| Value write after acceptance | exactly 8 cycles | 8 in 9,264 of 9,264 | sign-off goals and `make latency` (bench `workload`) |
| Dispatch after completing token, without contention | 9 to 14 cycles (goal 8 to 14) | 11 in 512 of 512 | `make latency` (bench `latency`), sign-off goals (bench `workload`, 11 in 12) |
| Slice setup slack, SS 0.63 V 100 C, 5% OCV | >= 0 | +80.2 ps | sign-off of nx_slice |
| Slice hold slack, FF | >= 0 | +8.2 ps | sign-off of nx_slice |
| Top setup slack, SS | >= 0 | +6.0 ps (func), +7.9 ps (xoff), +998.9 ps (shift) | sign-off of fathom_nx |
| Top hold slack, every mode, FF | >= 0 | +9.9 ps | sign-off of fathom_nx |
| Clock pin offset, cfg_clk against core_clk | 40 ps either way, held by the chip | crossings: setup +63.5 ps, hold +9.9 ps | sign-off parasitics of fathom_nx |
| Flat timing across both levels | >= 0 | setup +1.1 ps, hold +2.5 ps | `make flat-timing` |
| Slice and top registers' mean clock arrival | one mean | within 15.5 ps (SS and FF) | `make flat-timing` |
| Static IR drop, slice | <= 0.5% | 0.30% | sign-off of nx_slice |
| Static IR drop, top (VDD, VDD_X, VSS) | <= 1.9% | 1.76% (worst net) | sign-off of fathom_nx |
| Slice utilization | 53% | outline drawn at 53% of the synthesized cells with scan flops and SRAMs; the final layout reads 55.3% after repair and hold buffers | `make utilization` |
| Channels between slices | <= 12 um | 8.10 um | `make utilization` |
| SLVT share | <= 28% per level | slice 0.2%, top 0.0% | `make slvt-share` |
| Slice cells | at most 27,000 (twice the first synthesis) | 13,337 synthesized | sign-off of nx_slice |
| Top cells | at most 15,000 (twice the first synthesis) | 7,784 synthesized | sign-off of fathom_nx |
| Slice outline, fixed at RTL freeze | at most 5,834.4 um2 (106.974 x 54.540 um) | 5,834.36 um2 | sign-off of nx_slice |
| Top outline, fixed at RTL freeze | at most 40,604.7 um2 (164.538 x 246.780 um) | 40,604.69 um2 | sign-off of fathom_nx |
| Mutants caught, all and control | >= 85%, >= 70% | top 93%, 100%; slice 93%, 90% | sign-off of each level |
| Coverage, lines and branches | >= 90% | top 100%, 98.3%; slice 100%, 100% | sign-off of each level |
| DRC and LVS, both levels | no marker, no fault | none | sign-off of each level |
| Power-cycle simulation on the final netlist | no unknown at top flops or outputs | pass | `make powercycle` |
| Scan shift through every chain | pattern out after chain length | pass, 7 chains | `make scan-shift` |
| Four-state reset simulation | no unknown control output | pass | `make xcheck` |

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review table
in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the protocol models in
`doc/models.rst`.

## Release 1.0.1

Release 1.0.1 is commit 33fda10, and both levels are signed off at their targets. The figures above come from its
clean rebuilds (`runs/release.rst`).

Release 1.0 (commit ae8e6ae) did not rebuild on a second machine of the same kind. A clean clone ran
`make signoff THREADS=8` there and stopped after 68 minutes at the top's global route:

    [INFO GRT-0101] Running extra iterations to remove overflow.     (41 extra iterations, then 0 overflow)
    [INFO RSZ-0046] Found 309 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The slice's 153 value-write bits left it packed into 14.6 um of its east edge, and beside slices 1 and 2 they
had to cross both SRAM stacks on M6 alone, which that band could not hold. One scan_en net also ran across the
slices. The top's placement also differed between runs, because the detailed placer's mirroring pass broke ties
in memory order. Release 1.0.1 spreads the value-write pins over the slice's edge and places each top pin level
with the slice's own pin, gives each slice's scan_en its own buffer, and drops the mirroring pass. The first
global route now needs 7 extra iterations instead of 29 and 18 seconds instead of 2 min 44 s
(`runs/column_route.rst`). Release 1.0's claim that `make signoff` rebuilds from a clean checkout held only on
the machine that made it.

Two clean clones of 33fda10 in new folders, each with an empty build folder, then ran `make signoff THREADS=6` side
by side. Each gave SIGNOFF PASS for nx_slice and fathom_nx and passed every project check, in 62 minutes. Every
database of both levels, from synthesis to the final one, was byte-identical between the two clones and the
working build, and every sign-off figure was equal. `signoff run --release` passed on each level and
`make handoff` built every view. `tb/pending` was empty. Later commits start the 1 GHz grade (below). Their
constraints give the same 850 MHz SDC as release 1.0.1's, and they change the RTL (the head result's queue-full
bit) and the top's placement and ECO scripts. The table above stays with release 1.0.1's figures. Commit 22665c7
is signed off at 850 MHz by its own run, described in the next section.

What stays open:

- Every figure that passes through an SRAM rests on the kit's typical-only views and is an estimate, and the
  GDS holds stand-in cells for the SRAMs, which the real layout replaces by cell name (*Fathom-NX Integration
  Notes*, section SRAM layout). The merged GDS must be checked again.
- The UPF is read by no tool of this flow, since OpenROAD's reader stops at its supply ports. The clamps are RTL
  logic and are tested and proved as such.
- Margins are thin at the top: setup +6.0 ps (the fire clamps' enable to scan_out[2]) and +7.9 ps (the head
  lookup result's engine field to the dispatch table's enable), and flat timing reads setup +1.1 ps and hold
  +2.5 ps. The cfg_clk to core_clk crossing keeps +63.5 ps over the 40 ps clock offset.
- The first global route still needs 7 extra iterations. What it removes lies at the queue register files' west
  pins and in the 2.16 um gap between slice 1 and the dispatch tables.
- The rebuilds repeat exactly on machines of this kind at the pinned thread counts. No run has tested another
  thread count or another tool version.
- Five surviving mutants cannot change any behaviour that the specification fixes. They and the other known
  gaps of the verification are listed in the specification, section Listed weaknesses.
- No chip-level DRC, LVS or timing has read the hand-off views. The checks made on each view are listed in the
  integration notes, section Hand-off views.

## The 1 GHz grade

A second speed grade signs off the same block with core_clk at 1.000 ns and cfg_clk at 2.000 ns, with the same
RTL, ports, pin positions, outline, bump table and layers (*Fathom-NX Specification*, section The 1 GHz grade).
Its configurations are `signoff/nx_slice_1ghz.toml` and `signoff/fathom_nx_1ghz.toml`, and the constraint files
take the period from `CORE_PERIOD_PS`. `make signoff` runs both grades on one layout per level, which the flow
builds with the 850 MHz constraints. The grade is not signed off yet. Its misses stand in `tb/pending` with their
figures, and the runs behind them are in `runs/grade_1ghz_place.rst`.

The first change for the grade, the registered queue-full bit of the head lookup result (proved by
`make formal`), took the engine pick off the list of misses. Commit 22665c7 was built in a clone whose build held
release 1.0.1's slice (its sources are unchanged, and its stages did not rerun) and rebuilt the top from
synthesis. The top's first sign-off failed only its record check, since the figures had moved. The run with
`--record` gave SIGNOFF PASS at 850 MHz at both levels (top setup +39.7 ps, hold +6.6 ps, drop 1.76%; slice as in
release 1.0.1), and every project check of that grade then passed. Read at 1 GHz, the same layout misses:

| check | figure | cause |
|---|---|---|
| nx_slice_1ghz setup | -39.7 ps, 124 endpoints | the same-partition merge behind the arrival SRAM read |
| fathom_nx_1ghz setup, func | -136.3 ps, 40 endpoints | the cfg_clk to core_clk crossing, whose decode is still on the core_clk side |
| fathom_nx_1ghz setup, xoff | -131.5 ps, 12 endpoints | enqueue_word to the queue SRAM's write address |
| fathom_nx_1ghz output setup | -24.4 ps, 4 endpoints | the fire clamps' enable to tok0_ready |
| fathom_nx_1ghz drop | VSS 2.06%, VDD 1.96% (limit 1.9%) | the top's grid is not yet redesigned for the grade's power |
| flat timing at 1 GHz | setup -136.3 ps | the same paths |

Hold passes in both grades, and the slice's drop at the grade's power is 0.35%. The grade's clock report,
latency (the bench at 1.000 ns), SLVT and utilization targets pass, and its flat timing is open. A layout built with the grade's
constraints throughout (CORE_PERIOD_PS=1000 in the flow) met the top's 1 GHz timing checks (setup +33.6 ps, hold
+4.6 ps) and missed the slice's by 6.3 ps. Its other checks and its 850 MHz sign-off were not run.

The configuration address is now decoded on the cfg_clk side, so the cfg_clk to core_clk crossing runs from
register to register (proved by `make formal`, bench passing). The table above still reads the layout of 22665c7,
which predates that change, and no layout has been built with it yet.

Still to do for the grade: build the layout with the grade's constraints and sign off both grades on it, derive
the clock offset again from the crossing's slacks on that layout, give the clamp enables local copies,
redesign the top's grid for the drop, and hand off the grade's views (`make handoff` writes those of the
850 MHz grade only).

## Building

The project needs the installed tools: `signoff` (the sign-off command, which judges every level), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur, which CI does not run.

| command | what it does |
|---|---|
| `make test` | the CI test (about 5 minutes): lint, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through placement, `signoff run --early` on both levels and the floorplan check |
| `make nx_slice-gds`, `make fathom_nx-gds` | each level to GDS, one database per stage under `build/` |
| `make signoff` | both levels rebuilt to GDS, then the sign-off command on each and the project's own checks, for the 850 MHz grade and then the 1 GHz grade (about an hour and a half) |
| `make formal` | the proofs of the head result's queue-full bit, of the configuration decode registers and of the tok_ready clamps' isolation registers (SymbiYosys, outside CI) |
| `make handoff` | the hand-off views under `build/handoff` with their manifest: GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and the bump table |
| `make nx_slice-views` | the slice's LEF and Liberty views for the top |
| `make sim` | every testbench run |
| `make powercycle scan-shift xcheck` | the netlist simulations |
| `make flat-timing slvt-share utilization clock-report latency` | the targets that the sign-off command does not measure |
| `make model` | the Murphi models |

`.ci/run` installs what CI needs and runs `make test`.
