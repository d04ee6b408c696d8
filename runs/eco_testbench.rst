===============================
Testbench of the queue_full ECO
===============================

Revision 1.3 adds ERROR.queue_full. We wrote the testbench and reference model
change (``eco/queue_full_tb.patch``) from *Fathom-NX Ports and Registers*,
section Revision 1.3, and ran it on the patched copy that ``make eco-src``
builds from both patches in eco/. The cases and the model are described in
*Fathom-NX Specification*, section Verification plan, Revision 1.3.

Runs
====

Each command ran from the repository root into its own folder under build/signoff.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Command
     - Folder
     - Verdict
   * - ``signoff run signoff/fathom_nx_eco.toml --only design,bench``
     - eco_bench
     - design and bench PASS, 12 of 12 runs pass
   * - ``signoff run signoff/fathom_nx_eco.toml --only coverage,mutants -j 4``
     - eco_mut
     - coverage and mutants PASS
   * - ``signoff run signoff/fathom_nx_eco.toml --only mutants --seed 4 -j 4``
     - eco_mut_seed4
     - mutants PASS
   * - ``signoff run signoff/fathom_nx_eco_1ghz.toml --only design,bench``
     - eco_1ghz_bench
     - design and bench PASS, 12 of 12 runs pass
   * - the bench of fathom_nx_eco with the unpatched rtl/ in its design file
     - eco_bench_unpatched_rtl
     - bench FAIL, 8 of 12 runs pass

The last run used a copy of the ECO's configuration and design file, kept under
build/ and not committed, whose RTL files name rtl/ instead of the patched copy.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Locked bench, release RTL
     - ECO bench, ECO RTL
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - mutants caught, all and control (default draw)
     - 93%, 100% (fathom_nx)
     - 28 of 30 (93%), 20 of 20 (100%)
   * - mutants caught, all and control (seed 4)
     - not run here
     - 28 of 30 (93%), 18 of 20 (90%)
   * - lines, branches
     - 100%, 98.0% (fathom_nx)
     - 564 of 564 (100%), 245 of 250 (98%)
   * - backpressure run length
     - 18,994 cycles
     - 26,238 cycles
   * - ERROR reads judged on bit 1, free
     - none
     - backpressure 138, 13; power 2, 0; pwrloss 9, 16; resets 5, 0

The first column comes from the README and from the locked bench built with
``make`` in this worktree. The survivors of the default draw are the two already
listed in the specification (the slice clock gate's test enable stuck at 1, bit
4 of the fired-buffer count stuck at 0). The seed 4 draw caught bit 4 of engine
14's queue count stuck at 0 in the backpressure run, which the specification
lists as missed by the locked bench, and left four survivors outside the ECO's logic: the idle term of slice
1's scoreboard, one clamp enable stuck at 1, the AXI write-data load enable stuck
at 1 and bit 1 of engine 5's credit count after a pick stuck at 0.

On the unpatched RTL the flag always reads 0, and the runs that need it set
fail, while the other eight pass:

::

   fail run/test=backpressure: BENCH FAIL, after: ERROR sample 7242 (8517739): ERROR.queue_full reads 0, the model expects 1
   fail run/test=resets: BENCH FAIL, after: ERROR sample 20952 (24640699): ERROR.queue_full reads 0, the model expects 1
   fail run/test=power: BENCH FAIL, after: ERROR sample 13776 (16201723): ERROR.queue_full reads 0, the model expects 1
   fail run/test=resets,seed=2,verilator+rand+reset+2: BENCH FAIL, after: ERROR sample 20952 ...

The power run's failure is the forced power-down read of review row E2.

Set against clear
=================

The release sweep of the backpressure run printed, on the ECO RTL:

::

   queue_full release sweep, engine 12: 4 releases before the write, 0 of them set; 7 after its response, 7 set
   queue_full release sweep, engine 12: between, dequeue edges after the write was taken and the flag: -2:0 -1:0 0:0 1:1 2:1 3:1 4:1 5:1

We then built the patched copy by hand with the clear ahead of the set in the
flag's register and ran all twelve runs with Verilator as ``make sim`` does. All
passed. The sweep's change moved one edge later, inside the span where the
specification leaves the order free:

::

   queue_full release sweep, engine 12: between, dequeue edges after the write was taken and the flag: -2:0 -1:0 0:0 1:0 2:1 3:1 4:1 5:1

This is listed in the specification as a weakness. The 1 GHz run printed the
same sweep as the 850 MHz run.

Not run
=======

* Gate-level runs of the ECO bench, equivalence and every layout check, which
  need the metal-only stage's database. They ran later with the stage and passed
  in the clean build of release 1.3 (``runs/release.rst``).
* Coverage and mutants of fathom_nx_eco_1ghz, which reads the same RTL and bench.
  The clean build of release 1.3 ran them, with the same figures as above.
* No proof covered the flag's priority here. The proof of ``make formal``
  (review row Q2) was added after these runs.
