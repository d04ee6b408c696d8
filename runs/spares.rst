Spare cells of release 1.2
==========================

Release 1.2 puts spare cells into both levels, so that a late fix can be made in metal alone. The first such fix
is release 1.3, which wires ERROR.queue_full from the top's spares. The RTL, ports, pins, outline, bump table and
both grades stay those of release 1.1.1. The rule and the cells are given in *Fathom-NX Specification*, section
Spare cells.

Every flip-flop must lie within 20 um of a spare cluster, from its centre to the mean of the cluster's cell
centres. The placement stage inserts the clusters after global placement, on the fewest points of a regular grid
over the registers' region that meet the rule 1 um inside it, because detailed placement still moves both the
spares and the registers. The slice gets a 4 by 2 grid, and the top gets two columns of eight in the east column,
along the value-write bands and beside and between the SRAM stacks. The three top clusters nearest the
configuration registers (0, 10 and 12) also hold two hold-delay cells each, because a metal-only change can add
no delay.

.. list-table:: One cluster
   :header-rows: 1

   * - Roles
     - Cell
     - Count
   * - dff0, dff1
     - DFFHQNx1 (LVT)
     - 2
   * - nand0, nand1, nor0, nor1, inv0, inv1
     - NAND2x1, NOR2x1, INVx1 (LVT)
     - 6
   * - ao22, oa22, xor, buf
     - AO22x1, OA22x2, XOR2x1, BUFx6f (LVT)
     - 4
   * - tie
     - TIELOx1 (RVT)
     - 1
   * - hold0, hold1 (top clusters 0, 10 and 12)
     - HB4xp67 (RVT)
     - 2

Every spare input, the flip-flops' clocks included, is tied low by the cluster's own tie cell, and every output
is open. Spares are named spare_<k>_<role>, so the netlist simulations and the floorplan check can tell them
apart. The combinational spares and the tie cells carry dont_touch. The flip-flops carry none, because the tree
builder stops on a dont_touch flip-flop (ODB-0370). Instead ``make spares`` holds each of them to the cell, place
and nets that placement gave it.

Counts
------

We ran ``make spares`` and ``make utilization`` from commit a17d4de on the databases of the first build with
spares (the flow of commit 6728e71), with PLACED_SLICE_DB, FINAL_SLICE_DB, PLACED_TOP_DB and FINAL_TOP_DB pointed
at that build:

.. code-block:: text

    PASS  nx_slice spares                                8 clusters, 104 cells, 13.3 um2              bound at least one cluster
    PASS  nx_slice register distance                     18.31 um, _23409_ to cluster 4               bound at most 20 um
    PASS  nx_slice spare flip-flops                      16 in the final database, 0 changed          bound cell, place and nets as placed
    PASS  fathom_nx spares                               16 clusters, 214 cells, 27.2 um2             bound at least one cluster
    PASS  fathom_nx register distance                    19.07 um, vw2_data\[70\]_reg to cluster 7    bound at most 20 um
    PASS  fathom_nx spare flip-flops                     32 in the final database, 0 changed          bound cell, place and nets as placed
    TOTAL spares: 6 passed, 0 failed
    PASS  nx_slice utilization                           55.8% (3062 of 5490 um2)                     bound 50 to 56%

.. list-table:: Spares of each level, first build with spares
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Share of the level's cells
     - Largest register distance
   * - nx_slice
     - 8
     - 104
     - 13.3 um2
     - 0.7% (of 14,759)
     - 18.31 um (_23409_, cluster 4)
   * - fathom_nx
     - 16, three with hold-delay cells
     - 214
     - 27.2 um2
     - 1.9% (of 11,141)
     - 19.07 um (vw2_data[70]_reg, cluster 7)

The pictures below were written by scripts/spare_picture.py through ``make spare-pictures``, with
SPARE_SLICE_DEF, SPARE_TOP_DEF and SLICE_LEF pointed at the final DEFs and the slice abstract of the same build. Standard cells are grey and registers pale blue. Each cluster is boxed and numbered with its k, red
for a plain cluster and blue for one that holds hold-delay cells.

.. image:: nx_slice_spares.png

.. image:: fathom_nx_spares.png

Cost
----

The slice's outline is fixed at 53% and its band ends at 56%, so the slice's count follows from the distance rule
and not from a share of its cells. The release 1.1.1 figures come from the clean clone build of commit a686118,
whose slice we measured with the same ``make utilization``. Cell areas and counts were summed by hand over the
final databases of both builds, without taps and fill.

.. list-table:: Slice and top before and after the spares
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - First build with spares
   * - Slice utilization
     - 55.3% (3,036 um2)
     - 55.8% (3,062 um2)
   * - Slice hold-delay cells (HB4xp67)
     - 466
     - 583
   * - Top standard-cell area
     - 1,501.9 um2
     - 1,529.8 um2
   * - Slice setup and hold, 1 GHz
     - +21.9 ps, +8.6 ps
     - +29.6 ps, +7.4 ps
   * - Top setup and hold, 1 GHz
     - +32.4 ps, +9.9 ps
     - +31.0 ps, +10.0 ps

Of the slice's 25.2 um2, the spares take 13.3 um2 (0.24 points). The other 11.9 um2 are 117 more hold-delay cells,
and no other cell count of the slice changed. Both builds leave the clock tree stage with about 375 of them, and
the difference comes from the hold repair after global routing:

.. code-block:: text

    1.1.1   [INFO RSZ-0046] Found 90 endpoints with hold violations.
                0 |       0 |       0 |            0 |    +0.0% |   2.710 |   0.000 | _24328_/SI
    spares  [INFO RSZ-0046] Found 222 endpoints with hold violations.
                0 |       0 |       0 |            0 |    +0.0% | -10.648 | -39.965 | u_scoreboard.u_mask.u_macro/addr_in[6]

The spares are inserted before detailed placement, so the registers' places, the tree and the repair that follows
all differ from release 1.1.1, and the worst hold endpoint before repair moved to the expected-mask SRAM's address
inputs. We did not trace it further. The slice keeps 0.23 points of its band.

Leakage was read with OpenSTA's ``report_power`` at TT, with the kit's typical Liberty, on the same final
databases. The spares leak 0.13 uW in each slice (0.8% of the slice's 15.5 uW of standard-cell leakage) and
0.26 uW at the top (2.4% of 10.9 uW). These are estimates, made with no activity or input state given.
The timing figures come from the release's sign-off and from the timing groups of the sign-off command on the
1 GHz configurations of the build with spares (runs nx_slice_1ghz.spares and fathom_nx_1ghz.spares).

Review rows
-----------

E1, spare flip-flops in the netlist simulations
    scripts/netlist_sim.py leaves out a spare flip-flop that drives nothing. On the netlists of the build with
    spares it reported ``open spare flops left out, 32 in the top and 16 in each slice``, and ``make powercycle``
    and ``make scan-shift`` passed (see below). The self-test ``make powercycle-spare-selftest`` connects
    spare_0_dff0's output in the top. The probe then takes it (``connected spare flops probed in the top:
    spare_0_dff0``), and the power-cycle run fails with ``unknown in top flop spare_0_dff0``, as it must for a flop
    whose clock is still tied.

E3, the slice's utilization
    The distance rule gives 8 clusters in the slice, and the slice reads 55.8% against its 50 to 56% band.
    The review expected about 55.6%. The spares alone add 0.24 points, which matches that estimate, and the
    extra hold-delay cells above add 0.22 points more.

E4, dont_touch and the clock tree
    dont_touch is set on the combinational spares and the tie cells only. The clock tree stage ran at both
    levels without ODB-0370, and the slice's tree has 2,608 sinks, its own flip-flops and no spare. We ran the
    spare cases of ``make targets-selftest`` by hand on the slice of the build with spares, with every output in
    a folder of our own. Each case (spare_0_dff0 moved, its D pin left open, cluster 0 removed, every spare
    removed, the final database missing) made ``make spares`` fail:

    .. code-block:: text

        FAIL  nx_slice spare_0_dff0                          place 13.716 12.960 R0 to 14.796 12.960 R0   bound as placed
        FAIL  nx_slice spare_0_dff0                          D spare_0_tie_low to open                    bound as placed
        FAIL  nx_slice register distance                     28.10 um, _23485_ to cluster 4               bound at most 20 um
        FAIL  nx_slice spares                                0 clusters, 0 cells, 0.0 um2                 bound at least one cluster
        FAIL  nx_slice final database                        .../missing.odb missing bound readable

    A comparison by hand of the placed and final databases found every combinational spare with the cell,
    place, orientation and nets that placement gave it.

Netlist simulations
-------------------

``make powercycle`` and ``make scan-shift`` from commit a17d4de on the final netlists of the build with spares:

.. code-block:: text

    probes: open spare flops left out, 32 in the top and 16 in each slice
    powercycle.log: 192 s, exit 0
    FIGURE switch_offs 11
    FIGURE samples_checked 6418
    FIGURE unknown_samples 0
    POWERCYCLE PASS
    scan_slice.log: 72 s, exit 0
    FIGURE slice_chain_mismatches 0 of 256
    SCAN PASS
    scan_top.log: 344 s, exit 0
    FIGURE chain0_mismatches 0 of 256
    FIGURE chain1_mismatches 0 of 256
    FIGURE top_flops_checked 1624
    SCAN PASS

The top's chains 2 to 5, which run through the slices, also read 0 of 256 mismatches. The 1,624 top flip-flops
that the runs checked are the top's own, without its 32 open spare flip-flops.

The release 1.2 build
---------------------

The clean clone of release 1.2 (commit 6ed5892) ran ``make spares`` within ``make signoff`` and gave the same
counts as the first build with spares at both levels, since the top's later changes (grid, balance, scan_mode
repeater) moved no cluster:

.. code-block:: text

    PASS  fathom_nx spares                               16 clusters, 214 cells, 27.2 um2             bound at least one cluster
    PASS  fathom_nx register distance                    19.07 um, vw2_data\[70\]_reg to cluster 7    bound at most 20 um
    PASS  fathom_nx spare flip-flops                     32 in the final database, 0 changed          bound cell, place and nets as placed
    PASS  nx_slice spares                                8 clusters, 104 cells, 13.3 um2              bound at least one cluster
    PASS  nx_slice register distance                     18.31 um, _23409_ to cluster 4               bound at most 20 um
    PASS  nx_slice spare flip-flops                      16 in the final database, 0 changed          bound cell, place and nets as placed

The pictures were drawn again from the release 1.2 build's final DEFs (``make spare-pictures``).

The first build's sign-off of the slice failed its grid check, which ``--only timing`` had not run:

.. code-block:: text

    FAIL  grid         6 of 7 items passed, 14 s
            fail pins: 176 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_0_nand0/VDD, ...

global_connect passes over a dont_touch cell, and the combinational spares were kept from repair as they were
made. The insertion now connects every spare's supplies before it sets dont_touch (commit 4e3641a), and the
release 1.2 runs of both levels pass grid and ir.

Release 1.4
-----------

Release 1.4 keeps the rule, cells and names of release 1.2 at both levels, and no spare is used, since the change
that release 1.3 wired from spares is now in the RTL. ``make spares`` on the release 1.4 layouts (working build of
commit def8808, whose databases the clean clone reproduced byte for byte):

.. code-block:: text

    PASS  fathom_nx spares                               16 clusters, 218 cells, 27.6 um2             bound at least one cluster
    PASS  fathom_nx register distance                    19.00 um, vw2_data\[7\]_reg to cluster 7     bound at most 20 um
    PASS  fathom_nx spare flip-flops                     32 in the final database, 0 used, 0 changed  bound cell, place and nets as placed, or used as listed
    PASS  nx_slice spares                                8 clusters, 104 cells, 13.3 um2              bound at least one cluster
    PASS  nx_slice register distance                     18.31 um, _23409_ to cluster 4               bound at most 20 um
    PASS  nx_slice spare flip-flops                      16 in the final database, 0 used, 0 changed  bound cell, place and nets as placed, or used as listed

The top holds four spare cells more than release 1.2 (218 against 214) from the same rule on a new placement. The
slice's count is unchanged. The cause of release 1.2's extra hold-delay cells in the slice is traced and fixed in
``runs/slice_hold.rst`` (463 HB4xp67 against 583). The pictures above are drawn again from the release 1.4 final
DEFs.

Release 1.5
-----------

``make spares`` on release 1.5's layouts (clean clone of 35b6c2e):

.. code-block:: text

    PASS  nx_slice spares                                8 clusters, 104 cells, 13.3 um2              bound at least one cluster
    PASS  nx_slice register distance                     18.67 um, _23068_ to cluster 0               bound at most 20 um
    PASS  nx_slice spare flip-flops                      16 in the final database, 0 used, 0 changed  bound cell, place and nets as placed, or used as listed
    PASS  fathom_nx spares                               10 clusters, 142 cells, 17.8 um2             bound at least one cluster
    PASS  fathom_nx register distance                    19.05 um, vw2_data\[48\]_reg to cluster 3    bound at most 20 um
    PASS  fathom_nx spare flip-flops                     20 in the final database, 0 used, 0 changed  bound cell, place and nets as placed, or used as listed

The same rule found 10 clusters enough on the top's new placement, which holds the fire merge region, against 16
in release 1.4. The cause of the drop was not traced, and the pictures above are still release 1.4's.

What failed or was not checked
------------------------------

* ``make flat-timing`` at 1 GHz on the first build with spares failed in one item. Slice 2's registers reached the
  top's mean clock arrival 31.1 ps late at FF, against 30 ps. The release 1.2 build passes it after the balance
  change of ``runs/flat_timing_clock.rst``.
* ``make spares`` compares only the spare flip-flops with placement. The combinational spares rest on dont_touch,
  which the report does not read.
* The cause of the 117 extra hold-delay cells in the slice was not traced in release 1.2 (see Release 1.4).
* The leakage figures are estimates, and no power run of the sign-off command was made with the spares.
* Whether the spares serve the release 1.3 ECO is shown by its metal-only stage (``runs/eco_queue_full.rst``).
