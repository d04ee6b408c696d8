Re-evaluation after a mask write, and both levels laid out again
================================================================

Fault
-----

Release 1.6's scoreboard tested for a fire only in the merge of a token. A mask write that dropped the slots
still missing from an open round left the arrived bits holding every bit of the new mask, and no token of that
round was left inside the new mask. The round then fired on the first token of the next round, which the fire
cleared with it, so every later round of that partition and epoch fired one round late. Slice 0, partition 41,
MASK = {31, 39, 52}, tokens 31 and 39 of epoch 1, then MASK = {31, 39}: nothing fired at the write, and the next
round's token 31 fired the open round.

Fix
---

Every mask write that the slice performs now queues a re-evaluation of its partition in epoch 0 and then in
epoch 1 (*Fathom-NX Specification*, section Re-evaluation after a mask write). A re-evaluation goes through the
merge stage ahead of the skid head, reads the word and the mask through the same bypass as a tag, sets no slot
bit, is never a slot error, and fires when the mask is non-zero and the word holds every bit of it. It needs
room in the fired-partition buffer like a tag. A write that finds an earlier re-evaluation still waiting for room
turns the queue into a pass over all 256 partitions and epochs, so that no waiting partition is lost with a
queue of one entry. The queue is 18 flops (position, count and the pending flag) and one flop in the merge stage.

The review of the change (rows V1 to V5 of the design review) found one fault in the RTL. The first write after
power-up took the skid head's slot, never written, into the re-evaluation, and in a four-state simulation its
unknown decode reached the arrival word, the fired-partition buffer and tok_ready. A re-evaluation now takes
slot 0 into the merge stage. The other four rows were claims of the text (the room that both re-evaluations
need, two credits for two fires to one engine, a pass that a further write extends, and a sentence of the
Scoreboard section). The scoreboard's Murphi model, extended with mask writes, the queue and the pass, showed
that a re-evaluation reads the mask that the table holds at its read and that a pass can fire epoch 1 first,
which the specification now states (*Fathom-NX Protocol Models*, section Decisions the models forced).

.. list-table:: Slice synthesis of the variants (``make nx_slice-synth``)
   :header-rows: 1

   * - Scoreboard
     - Cells
     - Cell area
   * - release 1.6
     - 13,167
     - 1,753.8 um2
   * - re-evaluation, slot and test bits muxed over 64 bits
     - 13,430
     - 1,779.5 um2
   * - decode widened to 7 bits (eb90ecf)
     - 13,292
     - 1,758.2 um2
   * - decode masked over 64 bits (review fix as proposed)
     - 13,424
     - 1,778.7 um2
   * - widened decode, slot 0 for a re-evaluation (f62af75)
     - 13,347
     - 1,767.7 um2

Testbench
---------

The reference model re-evaluates both epochs when the pins take the high half of a mask write. The config run
expects the fire at the write in the two mask-drop cases of release 1.5 and in both cases of the fault, the
second on slice 1 as reported and again on slice 0, where the mutation and coverage runs look. The mask race on
slices 0 and 1 moves the completing token over every delay from 7 edges before to 10 edges after the high half
is taken, and either order fires the partition once. Two further cases fire both epochs at one write and make the
pass with slice 0's fired-partition buffer full (engine 13 at zero credits, 96 fires held), after which each of
the two written partitions fires once in rank order and no other does. The config run takes 4.0 s of wall time
against the 40 s of the sign-off bench.

On a copy with release 1.6's ``nx_scoreboard.sv`` the config run gave 435 errors, among them:

.. code-block:: text

    FIRES +0 where +1 is expected, and "not dispatched after a mask race" (37 of 59 delays)
    "next round 31" fires one token early, and the completing token 39 fires nothing
    pass case: dispatch order differs at position 119, 130 dispatches against 132

The checks that cannot fail on release 1.6 (writes that must not fire, the order of tokens clearly before or
after a write, FIRES while the buffer has no room, the bound after the B handshake) were each seen to fail once
on a copy of the new design with a bad input: a firing write expected not to fire, the threshold of "clearly
before" moved, one credit returned before the writes, and mask writes delayed by 30 cycles.

The sign-off mutation runs of the new RTL left two new survivors, and each got a test:

* Top, mutant 31, ``fire_valid`` dropped from the scoreboard's busy term. With it, slice idle rises for one
  cycle while a re-evaluation fire sits alone in the fire register, and a sequencer in DRAIN closes the clamps
  over it. The power run now writes a mask to slice 0 in DRAIN whose re-evaluation fires epoch 1 alone, holds
  DRAIN with slice 1's fires behind engine 9 at zero credits and sweeps the releasing credit pulse over 19
  offsets. On a copy with the mutant put in by hand, the run gave 20 errors, all at the offsets 13 to 16 where
  the release lands within four edges of the mask SRAM write.
* Slice, mutant 20, the register response select stuck at 1, which makes unused slice words read a counter.
  The errors run now reads eight unused words of slice 0 while its counters hold counts. On a copy with the
  mutant, it gave six errors (``slice 0 word 00000088 reads 0000000000000033, expected 0``).

Both mutants are caught by the draw on the final RTL. The four-state reset check writes a mask before CTRL.start
(review row V1), and on the scoreboard of eb90ecf it stops on the fired-partition buffer's overflow assertion.

Layouts
-------

Both levels were laid out again with release 1.6's flow, first in the working build at THREADS=12 and then in
the clean clone of 89f2f37, whose slice and top came out with the same DEF and netlists. The scoreboard did not
become the slice's worst path, which is still the rst_n input at 1 GHz:

.. code-block:: text

    nx_slice: eco: worst setup slack 36.8 ps, worst hold slack 9.1 ps, 0 slew or capacitance violations
    nx_slice: eco: no endpoint under the margins, the database is unchanged
    fathom_nx: eco: routed balance, slices -9.8 -9.0 -9.3 -8.6 ps at SS and +7.9 +8.2 +7.8 +8.2 ps at FF

The top's hold repair put 97 HB4xp67 on the token inputs in the west strip, against 661 in release 1.6, from
slice views whose token-input constraints moved by a few picoseconds. The top kept 599 hold-delay cells in all,
against 1,168, so its cell area fell 4.0% and its rows in ``runs/signoff.csv`` were recorded again from the
working build before the clone ran. The flat setup at 1 GHz came down to +23.4 ps, on scan_in[2] in the
functional mode into slice 0's first scan flop. The chain starts on the slice's earliest clock leaf (320 ps
against the top's 383 ps at SS), and the slice's scan input repair put two BUFx2 behind the port buffer, where
release 1.6 had one:

.. code-block:: text

    500.0  882.9 ^ input external delay
     62.4 1173.9 ^ u_slice0/input698/Y (BUFx2_ASAP7_75t_L)
     40.0 1213.9 ^ u_slice0/scan_in_delay_1/Y (BUFx2_ASAP7_75t_R)
     25.4 1239.3 ^ u_slice0/scan_in_delay_2/Y (BUFx2_ASAP7_75t_R)
                 1262.7   data required time
                   23.4   slack (MET)

.. list-table:: Release 1.7 against release 1.6 (clean clones of 89f2f37 and 87e8c99)
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
     - Bound
   * - Slice setup, 1 GHz and 850 MHz, and hold
     - +41.4 ps, +107.4 ps, +9.0 ps
     - +39.2 ps, +105.2 ps, +9.1 ps
     - at least 25 ps at 1 GHz, 8 ps
   * - Slice cell area, utilization and HB4xp67
     - 2,092.3 um2, 54.92%, 312
     - 2,102.6 um2, 55.11%, 274
     - at most 55.6%, 466
   * - Top setup in func, 1 GHz and 850 MHz, and hold
     - +31.0 ps, +129.7 ps, +10.1 ps
     - +34.4 ps, +122.4 ps, +10.0 ps
     - at least 25 ps at 1 GHz, 8 ps
   * - Top cell area and HB4xp67 (west strip)
     - 1,555.4 um2, 1,168 (661)
     - 1,490.7 um2, 599 (97)
     - none
   * - Top VDD, VDD_X and VSS drop at 1 GHz
     - 1.89%, 1.38%, 1.74%
     - 1.64%, 1.38%, 1.74%
     - at most 1.9%
   * - Slice VDD and VSS drop at 1 GHz
     - 0.40%, 0.48%
     - 0.46%, 0.41%
     - at most 0.5%
   * - Flat setup, 1 GHz and 850 MHz, and hold
     - +29.1 ps, +119.2 ps, +9.0 ps
     - +23.4 ps, +111.4 ps, +9.1 ps
     - at least 20 ps at 1 GHz, 5 ps
   * - Slices against the top, SS and FF
     - -13.6 to -11.7 ps, +10.5 to +11.5 ps
     - -10.2 to -8.7 ps, +7.8 to +8.3 ps
     - within 15 ps
   * - Crossing tolerance
     - 68.6 ps
     - 62.0 ps
     - at least 55 ps

``make model`` ran on the model's own branch before it joined the main line (two runs, 3 min 48 s and 4 min 7 s,
both passing) and was not run again on the release commit, whose model files are the same.
