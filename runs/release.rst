Releases
========

Release 1.5
-----------

Release 1.5 is commit 6ed4ae8, whose flow and RTL are those of 35b6c2e. Its RTL differs from release 1.4's
in the scoreboard's fire and slot-error rule alone (``runs/scoreboard_mask_write.rst``). The slice keeps its RTL-freeze outline and is laid out again with a
35 ps setup repair margin, a scan chain stitched leaf by leaf after the tree and the DRT-1231 fallback in its
routed ECO. The top holds the fire merge region and slice output buffers of commit 8a0e632
(``runs/fire_merge_region.rst``) and is laid out again over the new slice views.

Clean build
~~~~~~~~~~~

The repository was cloned at 35b6c2e into a new folder, with the locked files beside it, and ``make signoff
THREADS=12`` built both levels into an empty build folder (14:02 to 15:08). Its first sign-off runs gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       25 of 26 items passed, 0 s
            fail cell_area_um2: 1521.5, recorded as 1483.3 (within 29.7)
    SIGNOFF FAIL fathom_nx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The slice rows of ``runs/signoff.csv`` had been recorded in the same clone while the top was built (``signoff run
--record`` on nx_slice and nx_slice_1ghz, both SIGNOFF PASS), and the clone was moved to c64b00a, which adds
only those rows and run records, before make reached its sign-off runs. The top's rows were those of the working
build of 8a0e632, and the new top's cell area lies 2.6% above them, so make stopped there with exit status 2. The
rest of the sign-off was then run by hand in the same clone, on the same databases:

.. code-block:: text

    make check-floorplan-top sims
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    CORE_PERIOD_PS=1176 make -k targets                      (at 5dbd28e, which adds the pending rows below)
    OPEN  flat-timing: every miss is listed as open in the pending list
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 6 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL crossing-margin: 12 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    TOTAL spares: 6 passed, 0 failed
    signoff run signoff/fathom_nx.toml --record
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff run signoff/fathom_nx_1ghz.toml --record
    SIGNOFF PASS fathom_nx_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CORE_PERIOD_PS=1000 make -k targets TARGETS_DIR=build/targets_1ghz TARGET_GRADE=-1ghz LATENCY_ARGS=+period_ns=1.0
    OPEN  flat-timing-1ghz: every miss is listed as open in the pending list
    TOTAL slvt-share-1ghz: 2 passed, 0 failed
    TOTAL utilization-1ghz: 6 passed, 0 failed
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL crossing-margin-1ghz: 12 passed, 0 failed      (run again once the 1 GHz top's sign-off folder stood)
    TOTAL latency-1ghz: 6 passed, 0 failed
    TOTAL spares-1ghz: 6 passed, 0 failed
    signoff run --release, each configuration to a folder of its own
    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make handoff: 54 views, manifest naming 6ed4ae8 on a clean tree, 30 plain SDC read-backs equal

The sign-off runs of the hand-made steps wrote to folders other than make's, so the 1 GHz top and its crossing
check first found no ``build/signoff/nx_slice_1ghz`` and ``build/signoff/fathom_nx_1ghz``. Each was linked to
the slice's release run and the top's record run of the same grade, and those checks ran again.

The flat timing check misses two of its bounds (tb/pending). At 1 GHz, flat setup reads -5.8 ps in func and
xoff, from scan_in[2] through the top's wire buffers and a 136 ps HB4xp67 that the slice's hold repair put behind
its scan_in, into u_slice0's first scan flop:

.. code-block:: text

    500.0  876.8 v input external delay
     37.3  929.5 v wire1828/Y (BUFx6f_ASAP7_75t_R)
     60.4  989.9 v wire1827/Y (BUFx6f_ASAP7_75t_R)
     53.3 1043.2 v wire1826/Y (BUFx12f_ASAP7_75t_R)
     53.7 1096.9 v input88/Y (BUFx6f_ASAP7_75t_R)
    135.7 1232.6 v u_slice0/hold1370/Y (HB4xp67_ASAP7_75t_R)
     41.8 1274.4 v u_slice0/input719/Y (BUFx2_ASAP7_75t_L)
      6.3 1280.8 v u_slice0/_23126_/SI (SDFHx1_ASAP7_75t_L)
                  -5.8   slack (VIOLATED)

At both grades the slices reach the top's mean clock arrival +6.3 to +7.4 ps late at SS and +16.5 to +17.7 ps at
FF, against release 1.4's 15 ps bound, with 1.2 ps between them. The rest of the flat check passes: setup +82.2 ps
at 850 MHz and hold +9.0 ps at both grades.


A clean clone's ``make signoff`` has therefore not run from start to end with SIGNOFF PASS at every step. Every
check that it makes was run on its databases, in the order above, and the figures of the README come from these
runs.

Release 1.4
-----------

Release 1.4 is commit 34b3c2d. It has revision 1.3 of the registers in the RTL: release 1.3's RTL and testbench
patches were applied to rtl/ and tb/ unchanged (commit c00a233), so the testbench equals the locked copy, and the
ECO's patches, configurations and ``make signoff-eco`` left the main line. Both levels were laid out again:

* Slice: SRAM clock feeds of their own and a routed hold repair before fill (``runs/slice_hold.rst``).
* Top: the clock trunk routed first on M5 to M7 with equal slice branches, a balance on both corners in small
  steps, a split of long clock leaves and a third ECO round (``runs/top_clock_trunk.rst``); crossings repaired
  against 60 ps of hold uncertainty in the flow (``runs/crossing_margin.rst``); cells moved off the router's tile
  lines after placement (``runs/top_causes.rst``).
* Checks: ``make crossing-margin``, the release bounds of ``make utilization`` and release goals in the four
  configurations (hold 8 ps, setup 25 ps in func at 1 GHz).

Clean build
~~~~~~~~~~~

The repository was cloned at 34b3c2d into a new folder, with the locked files beside it, and ``make signoff
THREADS=12`` built both levels into an empty build folder and ran every check. The slice's and top's databases
came out byte-identical to those of the working build, from the routed ECO stage of the slice to the top's final
database. The run gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 6 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL crossing-margin: 12 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    TOTAL spares: 6 passed, 0 failed
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  goals        8 of 9 items passed, 0 s
    SIGNOFF OPEN fathom_nx_1ghz (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    TOTAL flat-timing-1ghz: 47 passed, 0 failed
    TOTAL slvt-share-1ghz: 2 passed, 0 failed
    TOTAL utilization-1ghz: 6 passed, 0 failed
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL crossing-margin-1ghz: 12 passed, 0 failed
    TOTAL latency-1ghz: 6 passed, 0 failed
    TOTAL spares-1ghz: 6 passed, 0 failed

The run started at 02:17 and its last check ended at 04:14, builds included, on a machine shared with other runs.
The script that launched it was stopped before the run ended, to start the release runs in another way, so make's exit status was not kept. The log holds no error.
The lock check passed in every configuration, and the record check passed against the release 1.3 rows of
``runs/signoff.csv``, every main figure lying within 2%.

tb/pending of that commit lists the top's setup goal at 1 GHz, so fathom_nx_1ghz reads SIGNOFF OPEN with that one
goal failed and every other check passed. The flat timing check of 34b3c2d judges the 30 ps bound and no release
margin. The margins were added in the next commit and read on the same layouts in the working build (below).

``signoff run --release`` then ran in the same clone, one configuration to a folder of its own:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run on fathom_nx had passed every group up to the gate-level simulations (24 of 24) and was still in the
design rule deck when this record was written, so its verdict is not recorded here.fathom_nx_1ghz was not given the release bars, since its open goal fails them by definition.

``make handoff`` ran in the same clone on the finished layouts. It built 54 views with a manifest naming 34b3c2d on
a clean tree, and every plain SDC read back with the committed SDC's slacks. The hand-off holds one top,
``fathom_nx``, which the manifest marks as the one chip integration reads (review row F5).

``runs/signoff.csv`` holds the top's rows of the working build of commit 8a0e632 (below), recorded with
``--record``, and the ECO's rows are gone. The slice's rows are still release 1.2's: the record runs of the slice
were stopped unfinished at the end of this work, and the clean clone's record check read the release 1.4 slice
within 2% of them.

Release 1.3 is rebuilt from its own commit, without the current locked files beside it: its testbench is
release 1.2's, and the locked testbench is now revision 1.3's, so a clone of e7ba812 beside the current lock fails
the lock check in all six configurations (review row F4).

Figures
~~~~~~~

The release's own figures come from its sign-off runs and project checks. The flat timing margins and the slice
arrival bounds were read with the checks of commit b1486cd on the working build, whose databases equal the
clean clone's.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.4 target
   * - Top setup, func, SS, 1 GHz
     - +7.5 ps
     - +3.5 ps
     - at least +25 ps (open)
   * - Top setup, func, SS, 850 MHz
     - +120.7 ps
     - +121.6 ps
     - none
   * - Slice setup, func, SS, 1 GHz
     - +29.5 ps
     - +33.2 ps
     - at least +25 ps
   * - Hold at FF, every mode, slice and top
     - +7.4 ps, +3.2 ps
     - +8.9 ps, +10.1 ps
     - at least +8 ps
   * - Flat timing hold, and setup at 1 GHz
     - +1.6 ps, +7.5 ps
     - +1.5 ps, +3.5 ps
     - at least +5 ps, at least +20 ps (both open)
   * - Each slice's mean core_clk arrival against the top's
     - -21.8 to +0.8 ps (SS), -5.2 to +12.4 ps (FF)
     - -13.4 to -10.6 ps (SS), -0.6 to +1.4 ps (FF)
     - within 15 ps
   * - Northern against southern slices
     - about 20 ps apart (spread 22.6 ps at SS)
     - spread 2.8 ps (SS), 2.0 ps (FF)
     - within 10 ps
   * - cfg_clk to core_clk offset tolerated
     - 44.9 ps
     - 70.0 ps at both grades
     - at least 55 ps
   * - Slice utilization, HB4xp67 cells in the slice
     - 55.8%, 583
     - 55.56%, 463
     - at most 55.6%, at most 466
   * - Top drop at 1 GHz, VDD, VDD_X, VSS
     - 1.640%, 1.391%, 1.749%
     - 1.639%, 1.391%, 1.750%
     - VSS at most 1.85%
   * - Power at the workload, slice and top, 1 GHz
     - 21.9 mW, 117.0 mW
     - 21.9 mW, 117.0 mW
     - none
   * - Top standard-cell area
     - 1,516 um2
     - 1,532 um2
     - none

Open after three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's setup at 1 GHz, +3.5 ps against 25 ps, on the fire merge's count into the fire FIFO entries. The
  ECO's reroute with the base route's layer settings made the path worse (``runs/top_causes.rst``), the trunk and
  balance builds gave +21.1 ps and then +3.5 ps (``runs/top_clock_trunk.rst``), and a placement region for the
  merge reached +31.8 ps but broke the slew limit on a slice output net (``runs/fire_merge_region.rst``).
* Flat hold, +1.5 ps against 5 ps, from a slice 3 register into vw3_data[101]_reg.
* Flat setup at 1 GHz, +3.5 ps against 20 ps, the same fire merge path.

After release 1.4
~~~~~~~~~~~~~~~~~

The fourth attempt on the fire merge, the region together with a buffer at every far-reaching slice output pin
(commit 8a0e632), meets all three in the working build, with its own sign-off runs: fathom_nx_1ghz setup
+40.9 ps and hold +10.0 ps, flat setup at 1 GHz +38.6 ps, flat hold +8.9 ps, and the slices +3.1 to +4.3 ps from
the top at SS and +13.1 to +14.2 ps at FF (``runs/fire_merge_region.rst``). It is not part of release 1.4, and no
clean clone has built it yet.

Release 1.3
-----------

Release 1.3 is commit e7ba812. It is release 1.2 with the metal-only ECO of the top that adds ERROR.queue_full
(``runs/eco_queue_full.rst``). RTL, testbench, macros and constraints are release 1.2's (``git diff 6ed5892 e7ba812
-- rtl tb macros constraints`` is empty), and the ECO's RTL, model and testbench change is applied from eco/ to a
copy. Since release 1.2 the flow gained ``make signoff-eco``, which ``make signoff`` now calls last, the hand-off
rules for the ECO's top, the four-state reset check on the patched RTL, and the DRT-1231 fallback of both ECO
stages in one file (``flow/fathom_nx/eco_route.tcl``). No command of the base's flow changed.

Clean build
~~~~~~~~~~~

The repository was cloned at e7ba812 into a new folder, with the locked files beside it, and ``make signoff
THREADS=14`` built both levels and the ECO into an empty build folder and ran every check. Both levels' final
databases came out byte-identical to those of release 1.2's clean build, and their GDS files differ from those only
in the time stamps of the library and cell records. The ECO's database is byte-identical to those of the two
earlier runs of the stage. The run gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    TOTAL spares: 6 passed, 0 failed
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TOTAL flat-timing-1ghz: 47 passed, 0 failed
    TOTAL slvt-share-1ghz: 2 passed, 0 failed
    TOTAL utilization-1ghz: 4 passed, 0 failed
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL latency-1ghz: 6 passed, 0 failed
    TOTAL spares-1ghz: 6 passed, 0 failed
    eco_metal: 23 spares connected, 51 nets changed, 28 of them had wires
    SIGNOFF PASS fathom_nx_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS   (ECO netlist, patched RTL)
    TOTAL flat-timing: 47 passed, 0 failed                   (ECO, 850 MHz)
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL spares: 7 passed, 0 failed
    TOTAL flat-timing-1ghz: 47 passed, 0 failed              (ECO, 1 GHz)
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL spares-1ghz: 7 passed, 0 failed

The run ended with exit 0 after 6,395 s, builds included. The lock check passed in every configuration, and
every recorded figure of the six configurations equals its row in ``runs/signoff.csv``.

``signoff run --release`` then passed on all six configurations in the same clone:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` in the same clone built 85 views: those of release 1.2 and, under ``fathom_nx_eco``, the ECO's top
with the plain SDC of both grades, each read back against the committed constraints with equal slacks (48
read-backs), and a manifest naming e7ba812 with a clean tree. The ECO's abstract equals release 1.2's top
abstract. The whole sequence ended after 9,523 s.

The crossing slacks were timed again on the clean clone's ECO sign-off runs, with their parasitics and the
committed func SDC: cfg_clk to core_clk setup +206.8 ps (850 MHz) and +30.8 ps (1 GHz), hold +4.9 ps at FF
(request_control_select[2] into the flag), core_clk to cfg_clk setup +574.5 and +398.5 ps, hold +32.6 ps. These are
the figures of ``runs/eco_queue_full.rst``.

``scripts/path_report.py`` wrote the worst-path excerpts of the ECO's top from the clean clone's runs
(``runs/fathom_nx_eco_paths.txt`` and ``runs/fathom_nx_eco_1ghz_paths.txt`` in the tree of commit 239a896; release
1.4 removed them with the ECO's configurations). Run on the same clone, it wrote the four excerpts of release 1.2
unchanged.

Figures
~~~~~~~

Release 1.3's slice is release 1.2's, with the figures given below for release 1.2. The ECO's top against
release 1.2's top, from the clean clone's sign-off runs (worst slack of each mode, setup at SS and hold at FF):

.. list-table:: Release 1.3, the ECO's top
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Setup, func, SS
     - +120.7 ps (base +121.1)
     - +7.5 ps (base +7.8)
   * - Setup, xoff, SS
     - +201.1 ps (base +201.1)
     - +32.8 ps (base +32.9)
   * - Setup, shift, SS
     - +1,055.2 ps
     - +879.2 ps
   * - Hold, every mode, FF
     - +3.2 ps (base +3.5)
     - +3.2 ps (base +3.5)
   * - Drop VDD, VDD_X, VSS
     - 1.398%, 1.186%, 1.491%
     - 1.640%, 1.391%, 1.749%
   * - Power, TT
     - 99.78 mW
     - 117.05 mW (base 117.04)
   * - Cells added, removed, resized, moved
     - 0
     - 0
   * - Nets rerouted
     - 63
     - 63

``make formal formal-selftest`` passed in the same clone in 38 s: the four proofs, the ECO's queue_full among
them, and each proof's failing case. ``make model`` was not run, since no protocol changed. The CI test (``.ci/run``
with an empty HOME) passed in 367 s in a clone at commit 239a896, which adds these records to e7ba812 and the
ECO's configurations to ``make path-reports``.

Release 1.2
-----------

Release 1.2 is commit 6ed5892. It keeps release 1.1.1's RTL and testbench (``git diff a686118 -- rtl tb`` is
empty) and rebuilds both levels with spare cells (``runs/spares.rst``). The top also gets two M5 straps beside
the queue register files (``runs/top_vss_drop.rst``), the balance of its tree without the 8 ps allowance
(``runs/flat_timing_clock.rst``) and a repeater on the buffered scan_mode net, whose routed far end had read
355 ps of slew against 320 in a build with spares.

Clean build
~~~~~~~~~~~

The repository was cloned at 6ed5892 into a new folder, with the locked files beside it, and ``make signoff
THREADS=14`` built both levels into an empty build folder and ran every check. Both levels' final databases came
out byte-identical to those of the working build from which ``runs/signoff.csv`` was recorded. The run gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    TOTAL spares: 6 passed, 0 failed
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TOTAL flat-timing-1ghz: 47 passed, 0 failed
    TOTAL slvt-share-1ghz: 2 passed, 0 failed
    TOTAL utilization-1ghz: 4 passed, 0 failed
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL latency-1ghz: 6 passed, 0 failed
    TOTAL spares-1ghz: 6 passed, 0 failed

The run ended with exit 0 after 4,648 s, builds included. The lock check passed in every configuration.

``signoff run --release`` then passed on all four configurations in the same clone:

.. code-block:: text

    SIGNOFF PASS nx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in the same clone built every view of both grades, 54 files, each plain SDC read back against
the committed constraints with equal slacks (30 read-backs), and a manifest naming 6ed5892 with a clean tree. The
whole sequence ended after 6,901 s. The worst-path excerpts of both levels and both grades (``runs/nx_slice_paths.txt``,
``runs/fathom_nx_paths.txt``, ``runs/nx_slice_1ghz_paths.txt`` and ``runs/fathom_nx_1ghz_paths.txt``) were
written by ``scripts/path_report.py`` from the clean clone's sign-off runs, in place of those of commit cf5ce21.

The sign-off figures moved beyond their 2% against release 1.1.1 (the top's setup at 1 GHz and its drop), so
``runs/signoff.csv`` was recorded again with ``--record`` on the working build at the commit before 6ed5892,
whose databases equal the clean clone's. The CI test (``.ci/run`` with an empty HOME) passed in 519 s in a clone
at commit 595c68f, which differs from 6ed5892 in ``runs/signoff.csv`` and in the wording of one procedure of the
top's placement script, whose placement came out byte-identical. It passed again in 459 s at commit c431c9e, which adds the ECO stage's
run on this base and these records. ``make model`` was not run, since no protocol
changed. ``make formal`` was run on the ECO's branch with its new proof (``runs/eco_testbench.rst``), not on
6ed5892.

Figures
~~~~~~~

.. list-table:: Release 1.2, 850 MHz against 1 GHz (sign-off runs of the clean clone, worst slack of each mode and corner)
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Slice setup, func, SS
     - +95.5 ps
     - +29.5 ps
   * - Slice setup, func, FF
     - +217.6 ps
     - +151.6 ps
   * - Slice hold, func, SS
     - +29.0 ps
     - +29.0 ps
   * - Slice hold, func, FF
     - +7.4 ps
     - +7.4 ps
   * - Slice setup, shift, SS
     - +4,619.5 ps
     - +4,619.5 ps
   * - Slice setup, shift, FF
     - +4,741.6 ps
     - +4,741.6 ps
   * - Slice hold, shift, SS
     - +29.0 ps
     - +29.0 ps
   * - Slice hold, shift, FF
     - +7.4 ps
     - +7.4 ps
   * - Top setup, func, SS
     - +121.1 ps
     - +7.8 ps
   * - Top setup, func, FF
     - +285.5 ps
     - +197.5 ps
   * - Top hold, func, SS
     - +28.7 ps
     - +28.7 ps
   * - Top hold, func, FF
     - +3.5 ps
     - +3.5 ps
   * - Top setup, xoff, SS
     - +201.1 ps
     - +32.9 ps
   * - Top setup, xoff, FF
     - +359.7 ps
     - +236.4 ps
   * - Top hold, xoff, SS
     - +28.7 ps
     - +28.7 ps
   * - Top hold, xoff, FF
     - +3.5 ps
     - +3.5 ps
   * - Top setup, shift, SS
     - +1,055.2 ps
     - +879.2 ps
   * - Top setup, shift, FF
     - +1,114.3 ps
     - +938.3 ps
   * - Top hold, shift, SS
     - +28.7 ps
     - +28.7 ps
   * - Top hold, shift, FF
     - +3.5 ps
     - +3.5 ps
   * - cfg_clk to core_clk crossing, setup SS / hold FF
     - +208.8 / +10.3 ps
     - +32.8 / +10.3 ps
   * - core_clk to cfg_clk crossing, setup SS / hold FF
     - +574.5 / +32.4 ps
     - +398.5 / +32.4 ps
   * - Flat timing, setup SS / hold FF
     - +111.9 / +1.7 ps
     - +7.8 / +1.7 ps
   * - Slice clock arrival against the top, SS / FF
     - -21.8 to +0.8 / -5.2 to +12.4 ps
     - same layout
   * - Slice drop, VDD / VSS
     - 0.39% / 0.34%
     - 0.46% / 0.40%
   * - Top drop, VDD / VDD_X / VSS
     - 1.40% / 1.19% / 1.49%
     - 1.64% / 1.39% / 1.75%
   * - Power at the workload, TT, slice / top
     - 18.7 / 99.8 mW
     - 21.9 / 117.0 mW
   * - Cell area, slice / top
     - 2,138.6 / 1,516.2 um2
     - same layout
   * - Synthesized cells, slice / top
     - 13,337 / 7,755
     - same
   * - Spare clusters, cells, largest register distance, slice / top
     - 8, 104, 18.31 um / 16, 214, 19.07 um
     - same layout
   * - DRC markers judged, LVS faults
     - 0, 0
     - 0, 0

The crossing slacks were read by OpenROAD from the sign-off database and parasitics of the working build, equal
to the clean clone's, with the committed func constraints at each period. Against release 1.1.1 the top's setup
at 1 GHz fell from +32.4 to +7.8 ps (fire merge count into the fire FIFO entries) and its hold from +9.9 to
+3.5 ps (enqueue_word into the ready queue register file), and flat hold from +8.5 to +1.7 ps. All pass, and the
README lists them as thin margins.

Release 1.1.1
-------------

Release 1.1.1 is commit a686118. It keeps release 1.1's RTL, slice and grid, and rebuilds the top from placement
with the clock changes of ``runs/flat_timing_clock.rst``, which close the flat timing check at both grades.

Clean build
~~~~~~~~~~~

The repository was cloned at a686118 into a new folder with an empty build folder, and ``make signoff
THREADS=14`` built both levels there and ran every check. The slice's databases came out byte-identical to
release 1.1's, and the top's clock tree and routed databases to those of the working build of the fix. The run
gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    SIGNOFF PASS nx_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL flat-timing-1ghz: 47 passed, 0 failed
    TOTAL slvt-share-1ghz: 2 passed, 0 failed
    TOTAL utilization-1ghz: 4 passed, 0 failed
    TOTAL clock-report-1ghz: 2 passed, 0 failed
    TOTAL latency-1ghz: 6 passed, 0 failed

The run ended with exit 0 after 4,546 s, builds included.

``signoff run --release`` then passed on all four configurations in the same clone:

.. code-block:: text

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own folder, and passes in the project's own
(``signoff lock``). ``make handoff`` in the same clone built every view of
both grades, 54 files, each plain SDC read back against the committed constraints with equal slacks, and a
manifest naming a686118 with a clean tree. The sign-off records of release 1.1 (``runs/signoff.csv``) held within their 2%
for every configuration, so they were not renewed.

The CI test (``.ci/run`` with an empty HOME) passed in 435 s in a clone at commit 0b77867, which differs from
a686118 only in the top's clock script, the specification and the integration notes, and again in 356 s at commit
0a31dac, which adds this record and the README. ``make model`` and
``make formal`` were not run for this release, since no RTL changed.

Figures
~~~~~~~

.. list-table:: Release 1.1.1, 850 MHz against 1 GHz (sign-off runs of the clean clone, worst slack of each mode and corner)
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Slice setup, func, SS
     - +103.5 ps
     - +21.9 ps
   * - Slice setup, func, FF
     - +226.8 ps
     - +160.8 ps
   * - Slice hold, func, SS
     - +29.9 ps
     - +29.9 ps
   * - Slice hold, func, FF
     - +8.6 ps
     - +8.6 ps
   * - Slice setup, shift, SS
     - +4,627.5 ps
     - +4,627.5 ps
   * - Slice setup, shift, FF
     - +4,750.8 ps
     - +4,750.8 ps
   * - Slice hold, shift, SS
     - +29.9 ps
     - +29.9 ps
   * - Slice hold, shift, FF
     - +8.6 ps
     - +8.6 ps
   * - Top setup, func, SS
     - +127.5 ps
     - +32.4 ps
   * - Top setup, func, FF
     - +279.0 ps
     - +191.0 ps
   * - Top hold, func, SS
     - +27.7 ps
     - +27.7 ps
   * - Top hold, func, FF
     - +9.9 ps
     - +9.9 ps
   * - Top setup, xoff, SS
     - +127.7 ps
     - +32.4 ps
   * - Top setup, xoff, FF
     - +328.9 ps
     - +237.5 ps
   * - Top hold, xoff, SS
     - +27.7 ps
     - +27.7 ps
   * - Top hold, xoff, FF
     - +9.9 ps
     - +9.9 ps
   * - Top setup, shift, SS
     - +1,049.9 ps
     - +873.9 ps
   * - Top setup, shift, FF
     - +1,111.5 ps
     - +935.5 ps
   * - Top hold, shift, SS
     - +27.7 ps
     - +27.7 ps
   * - Top hold, shift, FF
     - +9.9 ps
     - +9.9 ps
   * - cfg_clk to core_clk crossing, setup SS / hold FF
     - +216.1 / +19.0 ps
     - +40.1 / +19.0 ps
   * - core_clk to cfg_clk crossing, setup SS / hold FF
     - +589.7 / +23.5 ps
     - +413.7 / +23.5 ps
   * - Flat timing, setup SS / hold FF
     - +101.9 / +8.5 ps
     - +13.9 / +8.5 ps
   * - Slice clock arrival against the top, SS / FF
     - -7.4 to +7.9 / +7.7 to +20.0 ps
     - same layout
   * - Slice drop, VDD / VSS
     - 0.40% / 0.34%
     - 0.47% / 0.40%
   * - Top drop, VDD / VDD_X / VSS
     - 1.48% / 1.18% / 1.61%
     - 1.74% / 1.39% / 1.89%
   * - Power at the workload, TT, slice / top
     - 18.6 / 99.7 mW
     - 21.9 / 116.9 mW
   * - Cell area, slice / top
     - 2,113.4 / 1,501.9 um2
     - same layout
   * - Synthesized cells, slice / top
     - 13,337 / 7,755
     - same
   * - DRC markers judged, LVS faults
     - 0, 0
     - 0, 0

The crossing slacks were read by OpenROAD from the sign-off database and parasitics with the committed func
constraints at each period. The slice's hold at FF (+8.6 ps) and the top's (+9.9 ps, from tok2_data[15] into
slice 2) are the hold margins of each level at both grades.

Release 1.1
-----------

Release 1.1 is commit dafb8b8. It adds the 1 GHz grade on one layout of each level, built at 1 GHz by the flow and
signed off by both grades' configurations (``runs/grade_1ghz_layout.rst``, ``runs/top_grid_1ghz.rst``).

Clean build
~~~~~~~~~~~

The repository was cloned into a new folder with an empty build folder. Both levels were built there with the flow
files of commit 5dfedbd, which no later commit changes. The first ``make signoff THREADS=8`` of that clone passed
nx_slice and stopped at fathom_nx, whose run passed every check but its record, written for an earlier layout:

.. code-block:: text

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail cell_area_um2: 1509.1, recorded as 1454 (within 29.1)
    fail setup_slack_ns: 0.12044, recorded as 0.039711 (within 0.0235)
    SIGNOFF FAIL fathom_nx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The records of all four configurations were then renewed with ``signoff run --record`` in the same clone:

.. code-block:: text

    SIGNOFF PASS nx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_slice_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fathom_nx_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fathom_nx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The first --record run of fathom_nx ran beside the stopped make signoff, whose nx_slice run had emptied the slice's
report folder, and its power and drop checks could not read the slice's power. It was run again alone.

The clone then moved to commit dafb8b8, which changes no flow, RTL or constraint file, and ran
``make signoff THREADS=14``. No stage of the flow ran again except the slice's ECO check, whose inputs include
the sign-off parasitics that the record runs had rewritten, and which left its database unchanged. The run gave:

.. code-block:: text

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note                (floorplan check)
    POWERCYCLE PASS, SCAN PASS (slice and top chains), XCHECK PASS
    TOTAL flat-timing: 44 passed, 3 failed
    OPEN  flat-timing: every miss is listed as open in the pending list
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed
    SIGNOFF PASS nx_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL flat-timing-1ghz: 42 passed, 5 failed
    OPEN  flat-timing-1ghz: every miss is listed as open in the pending list
    TOTAL slvt-share-1ghz, utilization-1ghz, clock-report-1ghz, latency-1ghz: all passed

The run ended with exit 0 after 2,823 s.

``signoff run --release`` then passed on all four configurations in the same clone:

.. code-block:: text

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fathom_nx_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own folder. ``make handoff`` in the same clone built every view of both
grades, 54 files, each plain SDC read back against the committed constraints with equal slacks, and a manifest
naming dafb8b8 with a clean tree.

The figures of both grades' flat timing are in the run record of the layout (``runs/grade_1ghz_layout.rst``,
section Release layout). The clean clone built the slice once and the top three times as the flow changed
(commits babd4d1, bb4e963 and 5dfedbd), each time from the first stage whose inputs had changed.


Figures
~~~~~~~

.. list-table:: Release 1.1 against release 1.0.1 (sign-off runs of the clean clone)
   :header-rows: 1

   * - Figure
     - 1.0.1, 850 MHz
     - 1.1, 850 MHz
     - 1.1, 1 GHz
   * - Slice setup, SS
     - +80.2 ps
     - +103.5 ps
     - +21.9 ps
   * - Slice hold, FF
     - +8.2 ps
     - +8.6 ps
     - +8.6 ps
   * - Top setup, SS, func / xoff / shift
     - +6.0 / +7.9 / +998.9 ps
     - +120.4 / +145.5 / +1,054.6 ps
     - +30.6 / +30.6 / +878.6 ps
   * - Top hold, FF
     - +9.9 ps
     - +10.2 ps
     - +10.2 ps
   * - cfg_clk to core_clk crossing, setup SS / hold FF
     - +63.5 / +9.9 ps
     - +237.5 / +26.7 ps
     - +61.5 / +26.7 ps
   * - core_clk to cfg_clk crossing, setup SS / hold FF
     - +492.6 / +22.4 ps
     - +593.8 / +19.9 ps
     - +417.8 / +19.9 ps
   * - Slice drop, VDD / VSS
     - 0.30% / 0.29%
     - 0.40% / 0.34%
     - 0.47% / 0.40%
   * - Top drop, VDD / VDD_X / VSS
     - 1.76% worst
     - 1.47% / 1.18% / 1.61%
     - 1.72% / 1.39% / 1.89%
   * - Power at the workload, TT, slice / top
     - 18.6 / 99.7 mW
     - 18.6 / 99.7 mW
     - 21.9 / 116.9 mW
   * - Cell area, slice / top
     - 2,110.9 / 1,434 um2
     - 2,113.4 / 1,509.1 um2
     - same layout
   * - Synthesized cells, slice / top
     - 13,337 / 7,784
     - 13,337 / 7,755
     - same
   * - DRC markers judged, LVS faults
     - 0, 0
     - 0, 0
     - 0, 0

The crossing slacks were read by OpenROAD from the clean clone's sign-off database and parasitics, with the
committed func constraints at each period.

Release 1.0.1
-------------

Release 1.0.1 is commit 33fda10. It holds the routing fix of ``runs/column_route.rst`` and the figures that its
whole sign-off runs recorded in ``runs/signoff.csv``.

Two clean rebuilds
~~~~~~~~~~~~~~~~~~

The repository was cloned at 33fda10 into two new folders, each with an empty build folder, and
``make signoff THREADS=6`` ran in both side by side (the flow stages are pinned at six threads). Both exited 0,
in 61 min 50 s and 62 min 36 s, with the same lines::

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note          (floorplan check of the top)
    POWERCYCLE PASS
    SCAN PASS                                          (slice and top)
    XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed

Both record checks passed. Every database of both levels (synthesis, floorplan, placement, clock tree, global and
detailed route, ECO, final database, DEF and netlists) was byte-identical between the two clones and the working
build in which the fix was developed. The GDS files differ only in 176 bytes, all of them dates in the library and
cell headers. Every sign-off figure in the two runs' reports was equal, apart from run times.

.. list-table:: Placement and route of the two rebuilds
   :header-rows: 1

   * - Figure
     - Clone 1
     - Clone 2
   * - Top detailed placement wire length
     - 150,938.5 um
     - 150,938.5 um
   * - Top first global route, extra iterations
     - 7
     - 7
   * - Top overflow after the end-incremental route
     - 0
     - 0
   * - Top ECO: routed setup before repair, hold, slew violations, nets rerouted
     - -20.2 ps, +5.1 ps, 21, 337
     - -20.2 ps, +5.1 ps, 21, 337
   * - Slice sign-off setup and hold
     - +80.2 ps, +8.2 ps
     - +80.2 ps, +8.2 ps
   * - Top sign-off setup and hold
     - +6.0 ps, +9.9 ps
     - +6.0 ps, +9.9 ps
   * - Static drop, slice and top (worst net)
     - 0.30%, 1.76%
     - 0.30%, 1.76%

The project's own checks gave these figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, SS
     - setup +1.1 ps (u_power_seq.iso_open_fire_reg to scan_out[2], func), hold +23.8 ps
   * - Flat timing, FF
     - hold +2.5 ps (credit[0] into u_engine_pick.credit_return[0]_reg)
   * - Mean clock arrival, slices against the top
     - -11.8 to +2.8 ps at SS, -15.5 to -6.4 ps at FF (bound 30 ps)
   * - Latency
     - value write at edge 8 in 9,264 and 1,348 writes, dispatch at edge 11 in 12 and 512 dispatches
   * - SLVT share
     - slice 0.2%, top 0.0%
   * - Slice utilization
     - 55.3%

Release runs and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` then ran on each level in the first clone, slice first::

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` ran in the second clone, reran no flow stage and exited 0. Its manifest names commit 33fda10
with a clean tree, and each plain SDC gave the same worst slacks as the committed SDC::

    fathom_nx func slow: committed SDC setup 5.984 hold 25.886 ps, plain SDC setup 5.984 hold 25.886 ps
    fathom_nx func fast: committed SDC setup 197.786 hold 9.915 ps, plain SDC setup 197.786 hold 9.915 ps
    nx_slice shift fast: committed SDC setup 4753.070 hold 8.171 ps, plain SDC setup 4753.070 hold 8.171 ps

``tb/pending`` is empty, so nothing is open at either level. The lock check is not applicable in a clone outside
the project's own folder and passes in it (``signoff lock``). ``make model`` was not run for this release.

Release 1.0
-----------

Release 1.0 was commit ae8e6ae. Its record below stands as it was made, with one correction: it did not rebuild
on a second machine of the same kind. A clean clone of b24fa90 (release 1.0 plus records) stopped there after
68 minutes with GRT-0232 at the top's end-incremental global route, after 41 extra iterations at the first route
and a top placement whose wire length differed in its last digit. The cause and the fix are in
``runs/column_route.rst``. Release 1.0's claim of a clean rebuild was supported by one run on one machine only.

Release 1.0 is commit ae8e6ae. It holds the closure work of ``runs/closure.rst`` and the figures that its whole
sign-off runs recorded in ``runs/signoff.csv``. Later commits change only records and documents.

Clean rebuild
~~~~~~~~~~~~~

The repository was cloned at ae8e6ae into a new folder with an empty build folder, and ``make signoff THREADS=8``
ran there. It rebuilt both levels from synthesis to GDS, ran the sign-off command on each level and then the
project's own checks. It took 60 minutes and exited 0::

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    TOTAL fathom_nx: 62 pass, 0 fail, 0 note          (floorplan check of the top)
    POWERCYCLE PASS
    SCAN PASS                                          (slice and top)
    XCHECK PASS
    TOTAL flat-timing: 47 passed, 0 failed
    TOTAL slvt-share: 2 passed, 0 failed
    TOTAL utilization: 4 passed, 0 failed
    TOTAL clock-report: 2 passed, 0 failed
    TOTAL latency: 6 passed, 0 failed

Both record checks passed (``PASS  record  25 of 25`` and ``26 of 26``), so the rebuilt figures lie within 2% of
the recorded ones. They are in fact equal: setup +57.8 ps and hold +3.6 ps in the slice, setup +19.0 ps and hold
+3.7 ps at the top, the same cell counts, power and drop. The lock check is not applicable in a clone outside the
project's own folder, since the locked copies are not beside it. It passed in the project's folder
(``signoff lock``, and ``PASS lock 2 of 2`` in the recorded runs).

The rebuilt slice and the top's netlists at every stage up to the final one are byte-identical to the working
build's (the top's final netlist too). The top's placement was not: its detailed placement ended with a wire length
of 160,683.2 um against 160,683.3 um, so the top's databases differ in coordinates. The routed and final slacks,
the cell counts and every sign-off figure came out the same.

The project's own checks gave these figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, SS
     - setup +6.5 ps (scan_in[2] into the first scan flop of u_slice0, func), hold +28.5 ps
   * - Flat timing, FF
     - hold +3.6 ps
   * - Mean clock arrival, slices against the top, SS
     - -0.6 to +20.2 ps (bound 30 ps)
   * - Power-cycle simulation
     - 11 switch-offs, 6,417 samples checked, no unknown
   * - Scan shift
     - 7 chains, 0 mismatches
   * - Latency
     - value write at edge 8 in 9,264 and 1,348 writes, dispatch at edge 11 in 12 and 512 dispatches
   * - SLVT share
     - slice 0.2%, top 0.0%
   * - Slice utilization
     - 55.2%

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` then ran in the same checkout. It wrote every view that the integration notes list (section
Hand-off views), reran no flow stage, and its manifest names commit ae8e6ae with a clean tree. Each plain SDC gave
the same worst slacks as the committed SDC::

    fathom_nx func slow: committed SDC setup 19.027 hold 29.314 ps, plain SDC setup 19.027 hold 29.314 ps
    fathom_nx func fast: committed SDC setup 219.590 hold 3.746 ps, plain SDC setup 219.590 hold 3.746 ps
    nx_slice func fast: committed SDC setup 222.030 hold 3.570 ps, plain SDC setup 222.030 hold 3.570 ps

Release runs
~~~~~~~~~~~~

``signoff run --release`` then ran on each level in the same checkout, slice first::

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, so nothing is open at either level.

Not run
~~~~~~~

* ``make model`` (the Murphi models) needs rumur and runs outside CI. It was not run for this release.
* No chip-level DRC, LVS or timing has read the hand-off views.
* The slice was not laid out again in the closure work. Its databases equal those of the earlier rebuilds.
