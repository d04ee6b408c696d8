Release 1.0
===========

Release 1.0 is commit ae8e6ae. It holds the closure work of ``runs/closure.rst`` and the figures that its whole
sign-off runs recorded in ``runs/signoff.csv``. Later commits change only records and documents.

Clean rebuild
-------------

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
--------------

``make handoff`` then ran in the same checkout. It wrote every view that the integration notes list (section
Hand-off views), reran no flow stage, and its manifest names commit ae8e6ae with a clean tree. Each plain SDC gave
the same worst slacks as the committed SDC::

    fathom_nx func slow: committed SDC setup 19.027 hold 29.314 ps, plain SDC setup 19.027 hold 29.314 ps
    fathom_nx func fast: committed SDC setup 219.590 hold 3.746 ps, plain SDC setup 219.590 hold 3.746 ps
    nx_slice func fast: committed SDC setup 222.030 hold 3.570 ps, plain SDC setup 222.030 hold 3.570 ps

Release runs
------------

``signoff run --release`` then ran on each level in the same checkout, slice first::

    SIGNOFF PASS nx_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, so nothing is open at either level.

Not run
-------

* ``make model`` (the Murphi models) needs rumur and runs outside CI. It was not run for this release.
* No chip-level DRC, LVS or timing has read the hand-off views.
* The slice was not laid out again in the closure work. Its databases equal those of the earlier rebuilds.
