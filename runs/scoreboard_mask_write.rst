The scoreboard after a mask write, and the slice laid out again
================================================================

Fault
-----

A mask write can leave a partition's arrival word holding every bit of the new mask (MASK[p] = {a, b, c} with a
and b arrived, then rewritten to {a, b}), or every bit and more ({a, b, c} arrived, mask rewritten to {a, b}).
Release 1.4's scoreboard fired only on a token whose slot was in the mask and not yet set and whose new word
equalled the mask, and it counted every other token as a slot error that wrote the old word back. After such a
write no token could complete the word and none could clear it, so that partition and epoch never fired again
before the next power-down.

The fire term is now the slot in the mask and the merged word holding every bit of the mask, and a firing token
is never a slot error (*Fathom-NX Specification*, section Scoreboard). Without a mask write a word holds only mask
bits and never all of them, so every token gives the same fire, slot error and written word as before. The
reference model (``accept``), the scoreboard's Murphi model and the interface follow the same rule.

Testbench
---------

The config run gained both cases on slice 0, with slots in both halves of the mask. After each step it reads
FIRES and SLOT_ERRORS and counts the dispatches and their latency. On a copy of the RTL with release 1.4's
``nx_scoreboard.sv``, and the new testbench and model, the bench gave ``FAIL bench 15 of 16 items passed``, with
18 errors in ``run/test=config``:

.. code-block:: text

    ERROR sample 9505 (11179468): a again under {a,b}: partition 20 epoch 1 fired but was not dispatched
    ERROR sample 9536 (11215483): a again under {a,b}: FIRES +0 and SLOT_ERRORS +1, expected +1 and +0
    ERROR sample 9604 (11295451): next round a, b: FIRES +0 and SLOT_ERRORS +2, expected +1 and +0
    ERROR sample 10180 (11972827): b again under {a,b}: FIRES +0 and SLOT_ERRORS +1, expected +1 and +0

Two faults put into the new RTL by hand were caught as well: a fire also counted as a slot error, and bits
outside the mask written into the word. On the revised RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed on both levels. The slice kept 100% of lines and branches and 28 of 30 and 17 of 20 mutants, the top
100% and 98% and 28 of 30 and 20 of 20, the same survivors as release 1.4. No drawn mutant touches the new fire
term, so only the old RTL and the two faults above show what the cases catch.

Slice layout
------------

The first layout of the revised RTL, with release 1.4's flow, read +8.1 ps of func SS setup at 1 GHz against the
25 ps goal (run ``s1g.timing``), and its repairs spent 482 HB4xp67 against the bound of 466:

.. code-block:: text

    +8.1 ps  rst_n -> _22892_
             _12932_ (BUFx2), place621 (BUFx5), place617 (BUFx10), _20778_ (OA211x2), _22892_ (SDFHx1)

The scoreboard is not on that path. rst_n reaches 99 reset gates over the whole slice inside its 600 ps port
budget, and place617 drove 34 of them over about 30 um, so the last gate took 150 ps with its wire. Release 1.4
read the same kind of path at +33.2 ps, so the margin had come from where the placer happened to put the
buffers, because the repairs stopped at 0 ps.

* A reset tree of our own after global placement, built like the scan enable's, read +2.4 ps at global route and
  +3.3 ps at the routed ECO, worse than the placer's buffering, and was dropped.
* Setup is now repaired to 35 ps at every stage, and no hold repair may take an endpoint under it. That gave +48.9
  ps at 1 GHz, but still 483 HB4xp67 and 55.76% against 55.6%.

The hold-delay cells had a cause of their own. Of the 147 endpoints under the 10 ps margin at global route before
the repair, 141 were scan inputs, and every one of the 147 joined flops on two different clock leaves. The chain
is stitched by location after global placement, before the tree exists, so most hops cross between leaves. The
clock stage now stitches the chain again once the tree is built (``scan_chain_by_leaf``), the 275 leaves in
columns of alternating direction and the flops of each leaf the same way, so only the hops between leaves cross
a skew.

.. list-table:: Slice layouts of the revised RTL, sign-off timing runs and ``make utilization``
   :header-rows: 1

   * - Figure
     - Release 1.4
     - First layout
     - 35 ps setup margin
     - Margin and chain by leaf
   * - Setup, func SS, 1 GHz
     - +33.2 ps
     - +8.1 ps
     - +48.9 ps
     - +46.4 ps
   * - Setup, func SS, 850 MHz
     - +99.2 ps
     - not run
     - +114.9 ps
     - +112.5 ps
   * - Hold, FF
     - +8.9 ps
     - +8.5 ps
     - +8.7 ps
     - +9.2 ps
   * - Hold endpoints found, tree stage and global route
     - 350, 108
     - 326, 151
     - 326, 151
     - 259, 26
   * - HB4xp67 cells
     - 463
     - 482
     - 483
     - 287
   * - Utilization
     - 55.56%
     - not run
     - 55.76%
     - 55.39%

The last column's slice was drawn smaller than the outline fixed at RTL freeze (106.434 x 54.270 um against
106.974 x 54.540 um), because the slice flow sized its core from the scanned netlist, which the new scoreboard
makes 173 cells smaller. The floorplan now keeps the frozen core, and the top's floorplan and pins stay as they
were. On that outline the routed ECO stopped after its hold repair:

.. code-block:: text

    eco: worst setup slack 43.0 ps, worst hold slack 8.0 ps, 0 slew or capacitance violations
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [ERROR DRT-1231] Pin _23449_/SE does not have access point

_23449_ is a scan flop that the repair did not touch, the same fault as the top's DRT-1231 of release 1.4. The
slice's ECO now takes the top's fallback, which routes every data net again on the same guides with the clock
wires kept (``flow/common/eco_route.tcl``). It ended with 0 violations.

The release slice, built by the clean clone of 35b6c2e on the frozen outline, reads +110.5 ps of setup at 850
MHz and +44.5 ps at 1 GHz, +9.0 ps of hold, 304 HB4xp67 and 54.91% (265 and 40 hold endpoints found at the tree
stage and at global route), and its drop at 1 GHz is 0.41% on VDD and 0.49% on VSS, against 0.5%. Both grades
give SIGNOFF PASS with the release bars.

Not checked on the way: the first layout's utilization and 850 MHz timing, and the reset tree's sign-off
timing. Release 1.5 missed the flat timing check at both grades. Release 1.6 changes the slice's scan chain and
input cells and the top's clock trim for it (``runs/flat_scan_balance.rst``), and its figures are in the release
record.

The fire rule of this record still holds for tokens. Release 1.7 adds the re-evaluation of a partition after
every mask write, so that a word which holds every bit of its new mask fires at the write
(``runs/scoreboard_reevaluation.rst``).
