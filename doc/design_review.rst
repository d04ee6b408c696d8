=======================
Fathom-NX Design Review
=======================

Before any design work the plan was reviewed independently of its writing, from
the requirements and the plan alone. Concrete cases were worked through it step
by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards.
Its budgets were recomputed, and only faults that could be shown with a failing
case were recorded (R1 to R11). The plan was then fixed. A second review of the
fixed plan added five cases (S1 to S5). Later work that changes the architecture
is reviewed the same way. The plan of the 1 GHz grade was reviewed before its
work began (G1 to G4), and the first RTL change for it, the registered queue-full
bit of the head lookup result, was reviewed from the requirements and a
description of the change (H1 and H2). The second, the decode of the
configuration address on the cfg_clk side, was reviewed the same way (X1 and X2),
and so was the third, the copies of the fire-side isolation register for the
tok_ready clamps (Y1 to Y4). The plan of the spare cells and the metal-only ECO that
follows them was reviewed against the implementation of release 1.1.1, through
the project's own scripts, the testbench and the budgets (E1 to E5). The ECO of
release 1.3 itself, ERROR.queue_full wired in metal from the spare cells, was
reviewed from the requirements, the change request, its interface and
specification sections and its RTL patch, with a trial wiring timed on the
routed top that holds the spare clusters (Q1 and Q2). The plan of release 1.4,
which folds revision 1.3 into the RTL, routes the top's clock trunk first and wins
back the margins that the spare cells cost, was reviewed from the requirements,
the plan, release 1.3's records and flow and the locked limits (F1 to F5). The
scoreboard's fire and slot-error rule of release 1.5, under which a word that
holds every bit of a rewritten mask fires on the next token inside the mask, was
reviewed from the requirements and the change (M1 and M2). Its successor, the
re-evaluation of both epochs after every mask write, was reviewed from the
requirements, the new specification and interface text and the RTL of the
slice (V1 to V5).

Found sound in the first review: the formats and the value-write parity, the
value write at edge 8, the one-deep bypass, the dispatch latency, the merge and
engine-pick path estimates, every port path against its budget, the pin counts
and the IR split.

Testbench runs are named as in *Fathom-NX Specification*, section Verification
plan. A status of passed means that the test or run named was made on the design
of the commit that last changed this table, and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Engine 3 with one entry and one credit is picked, and an eligibility
       vector registered from the current state picks it again in the next
       cycle, so its credit wraps to 15 and a stale queue slot is dispatched.
     - serious
     - Eligibility registered from the next state, with prepared bits for two
       or more entries and two or more credits.
     - backpressure
     - passed
   * - R2
     - A lookup stalled by a full queue lives only on the table's output, and a
       configuration read in the next cycle overwrites it, so the fire is
       enqueued with the configuration word.
     - minor
     - Two-entry result buffer that a stall holds. Configuration gets the table
       only in a cycle that no lookup uses.
     - backpressure
     - passed
   * - R3
     - The fire credit loop is five registers long against four FIFO entries,
       which caps one slice at 0.8 fires per cycle.
     - minor
     - Loop counted register by register. FIRE_CREDITS and the fire FIFO depth
       are both 5.
     - single_port
     - passed, dispatch rate 1.00
   * - R4
     - pwr_good falls in mid-traffic, and the orderly power-down waits for an
       idle that closed clamps can never report, so only core_rst_n recovers.
     - serious
     - Loss path straight to OFF with clamps closed within three edges, fire
       FIFOs and pending slice access flushed, ERROR.pwr_lost set. Raw pwr_good
       does not gate the clamps, because an asynchronous clamp edge would change
       the inputs of always-on registers at an arbitrary time.
     - ``make powercycle`` and pwrloss, both with losses in RESET, CLEAR,
       ON and DRAIN
     - passed
   * - R5
     - An AXI access to a slice that is off never completes, because cfg_ack is
       clamped, and the stale request is performed after the next power-up.
     - serious
     - SLVERR while iso_open_fire is 0 and for a slice access pending when the
       clamps close. Every access answered within 8 cfg_clk cycles.
     - power, resets, pwrloss (a mask read in each cycle of a loss),
       slice_resets (each reset in each cycle of a mask read and write)
     - passed in power, resets, pwrloss and slice_resets. slice_resets first
       found a write performed without its handshake when cfg_rst_n fell as
       the write was presented. The AXI slave now takes a transfer only with
       its valids still high while its readies are
   * - R6
     - In shift, pwr_req is a scan flop and takes pattern bits, while scan_en
       opens the clamps onto unpowered slices.
     - serious
     - Static scan_mode holds pwr_req high and makes the raw pwr_good the clamp
       enable. scan_en holds the slice clock gates open. Both are 0 by case
       analysis in func and xoff.
     - ``make scan-shift``
     - passed
   * - R7
     - A slice reports idle with fires still in the top's FIFO and is powered
       down. The FIFO drains while it is off, its credit counter restarts full
       at power-up, and fires overflow and are lost.
     - serious
     - Idle needs every fire credit home. The clamps open only with the slice's
       fire FIFO empty. A forced power-down flushes and counts in FLUSHED.
     - power
     - passed
   * - R8
     - The four top SRAMs in one stack are 151 um tall against a 133 um band,
       and side by side they leave 6 um of a 35 um column for logic.
     - serious
     - Two stacks, dispatch tables (84 um) and queue register files (67.2 um),
       in a column of about 45 um with its budget derived in the specification.
     - ``make check-floorplan-top``, top placement
     - passed
   * - R9
     - North pins over slice 0 cannot be reached, because the slice's abstract
       blocks the top's signal layers there.
     - serious
     - North and south pins only over the east column and the west strip.
     - ``make check-floorplan-top``, top routing
     - passed, no DRC marker
   * - R10
     - An outline of 185 x 275 um gives slices of 8,471 um2, 44.7% utilization
       against 53%.
     - minor
     - Outline derived from the synthesized area by formula, estimated at
       176 x 264 um. West strip sized from what it holds.
     - ``make check-floorplan``, ``make utilization``
     - passed, 55.2% after routing
   * - R11
     - Bumps over a 15 um west strip cost a bump column and leave each slice one
       VDD_X bump, so the top's 1.9% holds only if VDD_X keeps about a third
       of M8 and M9.
     - minor
     - No bumps over the west strip, whose VDD comes along M8. One bump column
       over the east column. VDD_X keeps at least a third of M8 and M9 over the
       slices.
     - sign-off ir check of fathom_nx
     - passed, 1.77% on the worst net
   * - S1
     - Idle ignored run, tok_ready and the value path, so an orderly power-down
       can close the clamps just after a token is accepted and lose its value
       write.
     - serious
     - Idle needs run low, tok_ready low and the input, check and value-path
       stages clear.
     - power
     - passed
   * - S2
     - Ingress starts as soon as the clamps open, before the masks are loaded,
       so the first tokens meet zero masks, count as slot errors and never fire.
     - serious
     - run stays low until CTRL.start, which is cleared at every power-down.
     - power
     - passed
   * - S3
     - With one result register, a lookup already started when the queue stalls
       has nowhere to go, and a configuration access waits without bound behind
       back-to-back lookups.
     - serious
     - Two-entry result buffer, a lookup started only with a slot reserved, and
       a waiting configuration access takes the next table cycle.
     - backpressure
     - passed
   * - S4
     - All clamps close at once, so a fire can pass while its value write, two
       edges behind, is clamped, and the partition is dispatched without its net
       value. Closing the vw clamps later needs VDD_X for five edges, which the
       five-cycle regulator hold leaves no margin for.
     - serious
     - Fire clamps close first and vw clamps two edges later. The regulator
       holds VDD_X for at least 8 core cycles after pwr_good falls.
     - pwrloss, ``make powercycle``
     - passed
   * - S5
     - After pwr_req drops, including by core_rst_n, a new power-up sees a stale
       high pwr_good and starts the slices on a rail that is going down.
     - serious
     - Power-up waits until the synchronized pwr_good has been seen low since
       pwr_req last fell. The synchronizer's value after reset does not count.
     - pwrloss, resets
     - passed
   * - G1
     - The 850 MHz grid at 1 GHz power fails the drop limit. Scaled by the clock,
       the top's VSS reaches about 2.05% and VDD about 1.93%, over the top's
       1.9%, and the shared VSS then adds up to about 2.46% with the slice's
       0.41%, over 2.4%.
     - serious
     - The top's grid is redesigned from the drop map to take at least 10% off
       its drop. The split stays 0.5% and 1.9%.
     - ir of fathom_nx_1ghz and nx_slice_1ghz at the grade's workload power
     - passed (release 1.1: top 1.72% VDD, 1.89% VSS, slice 0.47%); the 10% cut
       was reached on VDD and not on VSS. With the M5 pair beside the queue
       register files the top reads 1.64% VDD and 1.75% VSS, a cut of 16% and 15%
   * - G2
     - Port budgets given as a share of the period hand the neighbours' time to
       the block. At 40% a token input keeps 400 ps outside, and a neighbour that
       still takes 470 ps misses by 70 ps.
     - serious
     - The grade keeps the requirements' budgets in ns, which leaves 495, 375, 435
       and 785 ps inside.
     - sdc and slack of fathom_nx_1ghz
     - passed
   * - G3
     - The 40 ps clock offset no longer fits the cfg_clk to core_clk crossing at
       1 GHz with the same logic.
     - serious
     - The decode moves to the cfg_clk side so the crossing runs register to
       register, and the offset is derived again for the grade.
     - crossing slacks of both grades at SS and FF, ``make flat-timing`` for each
       grade, ``make formal`` for the decode registers
     - passed, but ``make flat-timing`` is open for the slices' clock
       arrival
   * - G4
     - Registering the pop makes the fire credit loop 6 edges. With 5 credits one
       slice fires 5 times in 6 cycles, and with 6 credits the bench's occupancy
       count is off by one.
     - serious
     - The loop stays at 5 edges with 5 credits, and the path is cut within its
       own cycle by a registered queue-full bit for the head result's engine.
     - single_port and fire_order_case on RTL and on each grade's netlist
     - passed
   * - H1
     - The change leaves open which next head wins when a pop and a capture into
       slot 0 meet, and which grant bit selects. Taking result[1] on a pop while a
       lookup is captured into slot 0 (count 1), or selecting with the current
       head's grant, loads a stale full bit, and the next cycle enqueues into a
       full queue, so its count reaches 17 and the tail overwrites an entry.
     - serious
     - The next head follows the result buffer's own priority (capture into slot
       0, then result[1] on a pop, then result[0]), and the full bit comes from
       the queues' next-state full vector, which already holds the grant.
     - ``make formal`` (the bit equals the selected full bit in every cycle with
       an entry), its self-test on a stale head
     - passed
   * - H2
     - The change alone does not close 1 GHz. The grant path into the queue
       SRAM's read address had +159 ps at 850 MHz, so about -17 ps at 1 GHz, and a
       full bit with its own selection on the grant nets would load them more.
     - serious for the grade
     - The full bit takes the queues' next-state nets, so the grant gets no new
       load. The read-address path is a separate change.
     - slack of fathom_nx_1ghz, with the whole list of endpoints
     - passed
   * - X1
     - The accepted address register of the new decode keeps bits 1 and 0, which
       nothing reads, so a lint run with every warning on reports them unused.
     - minor
     - The register holds address bits 15 to 2 only.
     - Verilator lint with every warning on (``make lint`` turns unused signals
       off)
     - passed
   * - X2
     - With the decode gone, the worst path from a cfg_clk register is the write
       flag through the done-step compare into the enable of the read-data and
       response registers. A model without wires gives it +114 ps at 1 GHz, which
       was +15 ps for the old worst path that the layout read at -136.3 ps, so
       the move alone may not close the crossing.
     - serious for the grade
     - None in the RTL until a layout shows the path failing. Registering the
       done step on cfg_clk is the next change if it does.
     - slack of fathom_nx_1ghz, crossing slacks of both grades
     - passed
   * - Y1
     - Nothing in the change places the copies or clocks them. Left to the
       placer, the copies joined the sequencer in the east column and the ready
       clamps followed them, 140 um from their pins, and tok3_ready read
       -126.7 ps after the tree.
     - serious
     - Each copy stays beside the sequencer and the placement script stands each
       ready clamp in the west strip level with its pin, so one wire with one
       load crosses the die. A copy placed in the strip instead drew a register
       leaf across the slices and spread the tree's arrivals by 150 ps.
     - output_setup in the slack of fathom_nx_1ghz
     - passed
   * - Y2
     - After a scan test with no core reset, a pattern can leave a copy open
       while iso_open_fire is closed. tok1_ready then stays open while slice 1's
       fire side is clamped, and the sequencer waits in DRAIN for an idle that
       never comes, so port 1 takes tokens whose fires are lost.
     - minor
     - Each copy loads the next value of iso_open_fire in every cycle, so it
       follows iso_open_fire after one edge from any state.
     - ``make formal`` (iso_copies, from any start state, no reset assumed) and
       its self-test
     - passed
   * - Y3
     - Synthesis folds each ready clamp's enable mux and AND into one complex
       gate, so the net that the power intent names as the isolation signal no
       longer exists in the netlist.
     - minor
     - Synthesis keeps the iso_enable_ready nets.
     - the plain netlist holds iso_enable_ready[0] to [3]
     - passed
   * - Y4
     - The miss exists only at 1 GHz. At 850 MHz the ready path keeps about
       150 ps of its 671 ps budget, and the change costs four flops, four muxes
       and four isolation strategies.
     - minor
     - None. The 1 GHz grade is a target with its own locked limits and
       configuration, and one RTL serves both grades.
     - slack of fathom_nx and fathom_nx_1ghz
     - passed
   * - E1
     - Spare flip-flops break the netlist simulations. The power-cycle and
       scan-shift probes take every flip-flop cell, a spare with an open output
       stops the probe, and one with its output written out stays unknown
       because its clock is tied and no chain loads it.
     - serious
     - Every spare is named spare_*. The netlist simulations leave out a spare
       flip-flop that drives nothing, so one that the ECO connects is probed.
     - ``make powercycle`` and ``make scan-shift`` on the netlists of release
       1.2 and of the ECO
     - passed
   * - E2
     - The patched testbench fails on the ECO's RTL. The forced power-down case
       fills engine 5's queue to 16 entries and then checks ERROR against 0,
       which reads 0x2 with the new bit.
     - serious
     - The patch compares every ERROR read with the reference model, and adds
       cases for the bit set at 16 entries and not at 15, held, cleared by a
       write of 1, set winning over a clear, and reset.
     - bench and gate simulation of fathom_nx_eco, and its mutants.
       ``make formal`` (queue_full) for the set-over-clear priority, which the
       bench cannot see
     - passed (release 1.3 clean build: 12 of 12 runs, 24 of 24 gate runs on
       the synthesized and final netlists, mutants 28 of 30 and 20 of 20; the
       bench fails on the unpatched RTL)
   * - E3
     - Spares at 2% of the cells push the slice out of its utilization band. It
       reads 55.3% against 53% with a 3-point band, and 22 to 24 clusters reach
       about 56.1%.
     - serious
     - The slice's count comes from the 20 um rule, about eight clusters.
     - ``make utilization`` and ``make spares`` at release 1.2
     - passed (55.8%, 18.31 um)
   * - E4
     - A dont_touch spare flip-flop stops clock tree synthesis (ODB-0370).
     - serious
     - dont_touch on the combinational spares only. The spare report fails when
       a spare flip-flop's cell, place or connections change.
     - clock tree stage of both levels, and the self-test of ``make spares``
     - passed
   * - E5
     - The ECO adds two cfg_clk to core_clk paths (request_write_data[1] to the
       new register and request_control_select[2] to core_read_data[1]) that
       need about 55 ps of hold delay at FF under 48 ps of hold uncertainty. A
       metal-only change can add no delay cell.
     - serious
     - The clusters beside the configuration logic hold two HB4xp67 each. The
       crossing keeps the 40 ps contract at both grades, and the integration
       notes give the ECO's tolerance.
     - crossing slacks of fathom_nx_eco and fathom_nx_eco_1ghz at SS and FF
     - passed
   * - Q1
     - At 1 GHz the path from request_slice_select[3] into core_read_data[1]
       keeps +61.4 ps at SS on the routed top of the spare-cell change. An OR
       of the new bit at that register's D pin puts an inverter and a NAND2
       from the nearest cluster, 15 um away, in series with it. The trial
       wiring then leaves +18.6 ps with the new wires lumped, and on placement
       estimates it costs 64 ps, which fails.
     - serious
     - The read term joins the register branch of the read mux ahead of its
       last gate, where the slice read data does not pass. The trial wiring
       keeps +60.4 ps at that endpoint.
     - slack of fathom_nx_eco_1ghz, func and xoff at SS
     - passed
   * - Q2
     - A version of the flag in which the clearing write wins over the set
       passes all twelve runs of the revision 1.3 testbench. Its release sweep
       only moves the first set outcome from 1 to 2 edges after the write's
       address was taken, inside the span the specification leaves free, so no
       check holds the set-over-clear rule of revision 1.3.
     - minor
     - A proof on the flag's register that a full queue sets it in the cycle of
       a clearing write and that reset wins over both, with a self-test on the
       clear-wins version.
     - ``make formal`` and its self-test
     - passed
   * - F1
     - The slice cannot reach 55.5% utilization. Its core is 5,490 um2, so 55.5%
       allows 3,047 um2, while release 1.1.1's 3,036 um2 plus 13.3 um2 of spares
       is 3,049 um2 (55.54%) even with none of release 1.2's 117 extra HB4xp67,
       and higher hold targets add cells.
     - serious
     - The target is at most 55.6%, with no more hold-delay cells than release
       1.1.1's 466 and the cause of their rise traced.
     - ``make utilization`` on the release build's slice, with its HB4xp67
       count and hold at FF
     - passed (release 1.4 clean clone: 55.56%, 463 HB4xp67, slice hold
       +8.9 ps at FF at both grades)
   * - F2
     - Equal slice and top means at SS miss the 15 ps bound at FF. The slices
       read 12 to 17 ps later against the top at FF than at SS, so equal SS
       means with a 10 ps spread put the latest slice about 17 to 22 ps late at
       FF. Release 1.1.1 had the trunk on M6 and M7 and still spread 15.3 ps,
       because slices 1 and 2 are fed through gated nets about 13 um long past
       the dispatch table's ends.
     - serious
     - The balance reads the slice's insertion at both corners, aims the SS
       offset at about minus half the corner shift, trims each slice branch in
       steps of at most 8 ps, and every slice branch, gated net included, gets
       the same length and rule.
     - ``make flat-timing`` and ``make clock-report`` at both grades, each
       slice's arrival at SS and FF against 15 ps and the spread against 10 ps
     - passed (release 1.4: -13.4 to -10.6 ps at SS, -0.6 to +1.4 ps at FF,
       spread 2.8 ps; the bounds read by the check of commit b1486cd on layouts
       equal to the clean clone's)
   * - F3
     - A 55 ps crossing tolerance needs +15 ps of hold at FF on every cfg_clk to
       core_clk path, since the SDC carries the 40 ps offset as hold
       uncertainty, but every repair step of the flow stops at a 10 ps margin.
       Release 1.2 ended at +10.3 ps (request_write_data[14] into
       slice_cfg_wdata[14]), a tolerance of 50.3 ps.
     - serious
     - The flow's constraints repair the crossing paths to at least 20 ps,
       cfg_clk is balanced in the small steps, and a project check gives the
       tolerance as 40 ps plus the worst crossing hold slack.
     - that check at SS and FF at both grades, reading at least 55 ps
     - passed (release 1.4: 70.0 ps at both grades; release 1.3's layouts read
       44.9 ps and fail it)
   * - F4
     - The locked testbench is revision 1.3's, so the main line fails the lock
       check until the change is folded, and a clone of release 1.3's commit
       beside the new lock fails it in all six configurations.
     - minor
     - The fold comes first. Release 1.3 is rebuilt from its own commit without
       the current lock beside it.
     - ``signoff lock`` and CI after the fold
     - passed (lock check passes from commit c00a233; CI rehearsal at
       1fcdcde)
   * - F5
     - ``make handoff`` still builds the ECO's top, and after the fold the
       metal-only stage stops, since the register it looks for is renamed only
       by the ECO's synthesis.
     - minor
     - The hand-off builds one top, fathom_nx, and marks it as the one chip
       integration reads.
     - ``make handoff`` on the release build, and its manifest
     - passed (release 1.4 clean clone: 54 views, one top marked as read by
       chip integration)
   * - M1
     - MASK[p] = {a, b, c} with a and b of epoch e arrived is rewritten to
       {a, b}. c of epoch e is now a slot error, and the next token inside the
       mask is a of the next round of epoch e, which fires the open round
       before b of that round arrives. Each later round of that partition and
       epoch then fires on the first token of the round after it.
     - serious
     - Every mask write re-evaluates its partition in epoch 0 and epoch 1, and
       an epoch whose word holds every bit of the non-zero new mask fires at
       the write (*Fathom-NX Specification*, section Re-evaluation after a mask
       write). In the case above the open round fires at the write and the next
       round fires on its own last token.
     - config
     - passed (partition 41 of slice 0: the open round fires at the write, FIRES
       +1 and SLOT_ERRORS +0, the dropped slot 52 is a slot error and the next
       round fires on its own last token 39, dispatched at sample m'+12)
   * - M2
     - The specification's text read as if a word that holds bits outside the
       new mask fires on the next token. Word {a, c} under the new mask {a, b}
       and token a give no fire and a slot error in the RTL.
     - minor
     - The text says that bits outside the mask are ignored by the fire test and
       cleared by a fire.
     - config
     - passed (tokens outside the new mask are slot errors that leave the word,
       and a later mask that takes such a slot back fires only on its token)

   * - V1
     - The first mask write after power-up, before four tokens have passed the
       skid buffer, takes the skid head's slot, which was never written, into
       the re-evaluation. In a four-state simulation its decode is unknown in
       every bit, so the arrival word, the fired-partition buffer, idle and
       tok_ready go unknown, and the sequencer never leaves DRAIN.
     - serious
     - A re-evaluation takes slot 0 into the merge stage, so its decode stays
       known.
     - xcheck, config, powercycle
     - passed (xcheck writes a mask before start, and on the RTL of eb90ecf
       stops on the fired-partition buffer's overflow assertion)
   * - V2
     - With 63 of 64 buffer entries taken and both epochs holding the new mask,
       the epoch 0 re-evaluation in the merge stage counts against the room and
       the epoch 1 one waits for an entry to leave, so only one fire is counted
       by the B handshake.
     - minor
     - The specification gives the timeline, and the interface the bound, only
       when at most FIRE_DEPTH - 2 entries are taken at the write.
     - config
     - passed (the pass case holds slice 0's buffer full: neither write fires
       until credits return, then each fires once in rank order)
   * - V3
     - Both fires of one write belong to one partition and so to one engine.
       With one credit only the epoch 0 dispatch leaves within the bound.
     - minor
     - The bound asks for two credits on the engine when both epochs fire.
     - config
     - passed (one write fires epoch 0 and then epoch 1 with two credits on the
       engine, both within the bound)
   * - V4
     - Two further mask writes during a pass gave 460 re-evaluation reads while
       a token waited, against the 256 merge cycles of the text, and the
       interface did not name the pass.
     - minor
     - A write during the pass extends it to 256 merge cycles after that
       write, and the interface's rule for mask writes against tokens gives
       the pass and its hold on the token port.
     - config
     - passed (tokens that waited behind the pass are scored under the new
       masks, after the two fires)
   * - V5
     - The Scoreboard section said that a word holds only bits of its mask,
       while a mask that drops an arrived slot leaves that bit in the word (old
       mask {0, 1, 2}, word {0, 1}, new mask {0, 2}).
     - minor
     - The text says that a word never holds every bit of an unchanged mask.
     - none (text)
     - fixed in the text

Found sound in the review of the re-evaluation: a mask write and a
re-evaluation read never fall in one cycle, since both depend on the
configuration request with opposite sense; a pass starts at the waiting
partition and epoch and visits all 256; a token merged at the write lands
before the re-evaluation reads its word, and a token right after a
re-evaluation takes the bypass, a bypassed zero after a fire included; no
insert finds the fired-partition buffer full; re-evaluation fires count in
FIRES and never in SLOT_ERRORS; epoch 0 leaves before epoch 1; no dispatch
comes before its token's value write; idle waits for a queued re-evaluation;
a reset during a pass clears the queue and writes during clearing queue
nothing; the count widths for FIRE_DEPTH 48, 64 and 96. A random model of the
slice in 13 runs of 200,000 to 400,000 cycles, with every mask kind, both
epochs, back-to-back writes, passes, reads during a pass and a reset in
mid-traffic, showed no mismatch in fire, slot error or written word and no
word left holding every bit of a non-zero mask. The timing of the new logic was
estimated on a generic mapping with ideal wires: one 2:1 mux on the SRAM
addresses, with over 450 ps of slack left at 1 GHz, and a parallel 64-input OR
on the mask read data. Not reached by the review: the project's testbench and
netlist simulations, placed timing, contention between slices and B handshakes
with BREADY held low. A word left partly arrived from an earlier job without a
power cycle now fires at the first mask write that it covers, where before it
fired on the next token inside the mask. The specification clears every word
at power-up and asks for power-downs only between rounds, so a job starts from
cleared words.

Found sound in the review of the decode change: the same decode of every
address, the load condition and the write-over-read choice, no stale decode while
an access is in flight across either reset alone, no unknown reaching an output
from the registers that have no reset, and one-hot selects for every known
address. A lockstep simulation of the old and new configuration logic (four
seeds of 200,000 core cycles, random resets of either domain, every access kind)
showed no difference at any output.

Found sound in the review of the isolation copies: a proof that old and new
sequencers agree at every output three cycles after the first reset with every
input free, the clamps closing on the third edge after pwr_good falls, on the
next edge at a forced power-down or core reset, the split of the 77-bit clamp
into 76 and 1 bits, closed clamps giving 0 for an unknown slice input, the
synthesis keep and the xoff case analysis matching the copies, every slice
output in exactly one isolation strategy, and scan mode opening the clamps only
from pwr_good.

Found sound in the review of the spare cells and the ECO: set over clear matching
ERROR.pwr_lost; each engine's queue-full register true exactly at 16 entries, and
queues reaching 16 in the testbench; no slice signal reaching the new bit, so
VDD_X off, xoff and power loss leave it alone and core reset clears it; about 17
top clusters covering the east column against about five clusters' worth of
gates for the ECO; the SLVT share, cell ceilings and drop unaffected. Not shown
by the review: whether the new term on bit 1 of the read data fails setup at
1 GHz.

Found sound in the review of the ECO: the flag in every case of revision 1.3
(set at 16 entries and never at 15, since each queue-full register equals a
count of 16, set over a clearing write, bits 0 and 1 cleared independently,
cleared by core reset and kept by a configuration reset alone, and left alone
by VDD_X off, xoff, pwr_good loss and a forced power-down, since no slice signal
reaches its cone). The spares suffice. The trial wiring takes 27 cells from 7 of
the 16 clusters, with the OR of the 16 registers in the four clusters over the
queues, a BUFx6f for request_write_data[1], whose register is placed 96 um south
of the configuration logic, and the rest in the two clusters beside that logic.
At 1 GHz its set path keeps +606.4 ps at SS. At FF the new crossing paths keep
+28.1 ps into the flag and +52.0 ps into core_read_data[1] with no hold-delay
cell, so the 55 ps of E5 is not needed on this layout and the crossing tolerates
68 ps against the 40 ps contract. The trial was timed with OpenSTA on the routed
top of the spare-cell change (commit 6728e71), with its sign-off parasitics and
the new wires lumped at their half perimeter, and the spares' dont_touch had to
be cleared before they could be connected. The flag is a plain flop on no
chain, so scan does not reach it, which no requirement asks for. Not shown:
routed parasitics, pin access and DRC of the new wires, and the equivalence and
gate-level runs, which need an ECO layout.

Found sound in the review of the fire rule: behavior without a mask write,
since a word then holds only bits of its mask and never all of them, so the new
and the old rule give the same fire, slot error and written word; back-to-back
tokens through the bypass, with a fire between them or a mask write taking the
port between them; a mask write during a merge, which the merge does not see;
zero masks; new masks that are a subset, a superset or disjoint from the arrived
bits; FIRES and SLOT_ERRORS never both counting one token; the fired-buffer
admission, since a tag still fires at most once; the dispatch after its token's
value write; and no partition and epoch left that no token inside a non-zero
mask can fire. The mask halves commit in one write, so no token sees a mixed
mask. The new fire term is one gate level shorter than the old one, because
the test of an already set bit leaves it.

Found sound in the review of release 1.4: the patches apply without fuzz, and
the locked testbench equals release 1.2's with the testbench patch applied; the
design files need no new test arguments, since the new cases sit inside existing
runs; no slice signal reaches the flag; one flop joins chain 0; the cell ceilings
and SLVT share are not affected; the trunk's horizontal legs miss the value-write
bands (an estimate). Not reached by the review: whether a wide-wire rule ahead of
the repair steps stops them, the fire merge's setup path, the pin on which the
ECO's router stops, the drop with reserved trunk tracks, and whether any cell
gives delay steps of 8 ps or less.
