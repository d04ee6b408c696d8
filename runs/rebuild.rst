Whole rebuild from a clean checkout
===================================

``make signoff THREADS=8`` was run in fresh clones of the repository, each with an empty build folder, to show
that the committed files alone rebuild both levels to GDS and give the signed-off result. The earlier sign-off
runs had been made in a build folder that had grown stage by stage.

First rebuild, commit 530c4dd
-----------------------------

The slice gave SIGNOFF PASS and the top failed two checks::

    SIGNOFF FAIL fathom_nx (not signed off): 27 passed; failed: drc, lvs; ...
      fail     drc: gds/cells=fail: 1 cells differ between the GDS and the database: nx_slice is not drawn as in its library

Setup and hold of the top were those of the signed-off run to the last digit (+10.115 ps and +1.52 ps), so only
the GDS was at fault. The top's GDS rule looked for the slice's GDS with a ``wildcard`` when make read its files.
In a single make from a clean checkout the slice's GDS does not exist at that time, so the top was streamed with
an empty ``nx_slice`` cell. The rule now names the file and stops with an error if it is missing.

The slice's routed netlist also differed from the earlier build in 8 lines. The clock stage sorts the three SRAMs
before it gives each a clock buffer, and the sort was on database handles, whose text follows memory addresses.
The buffers were named in another order, the router met the nets in another order, and the slice's slacks moved by
up to 1.5 ps (setup +58.7 ps, hold +3.5 ps). The SRAMs are now sorted by instance name.

Second and third rebuilds
-------------------------

The second rebuild (commit 52e4d4a, SRAMs sorted by name) and the third (commit f863fb8, the GDS rule fixed as
well) wrote byte-identical databases at every stage of both levels (synthesis, floorplan, placement, clock tree,
detailed routing and the final stage) and identical slice Liberty views. The second was stopped in the top's
sign-off, since it still had the old GDS rule. Two clock stages run side by side from one placed database also
wrote the same ``4_cts.odb``.

The third rebuild gave SIGNOFF PASS at both levels and passed every project check that ``make signoff`` runs::

    SIGNOFF PASS nx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fathom_nx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    POWERCYCLE PASS
    SCAN PASS
    XCHECK PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier sign-off runs
     - Third rebuild
   * - Slice setup, SS
     - +57.2 ps
     - +57.8 ps
   * - Slice hold, FF
     - +4.0 ps
     - +3.6 ps
   * - Slice wire length
     - 115,398 um
     - 115,389 um
   * - Top setup, func, SS
     - +10.1 ps
     - +10.1 ps
   * - Top hold, FF
     - +1.5 ps
     - +1.5 ps
   * - Top IR drop, worst net
     - 1.77%
     - 1.77%

The top's figures did not move. The slice's abstract is the same, and the top's worst setup path (a
clock-gating check on the fire FIFOs of the merge) and worst hold path (a scan input among the value-write
registers) lie in the top's own logic. The slice's Liberty values moved by up to 3.2 ps against the earlier build.
An earlier version of this record named the pwr_req port as the worst setup path. That was the first path of the
flow's report, which lists the path-delay group first, and not the worst one (``runs/fathom_nx_paths_c55baf3.txt``).

Fourth rebuild, commit 8e4b0db
------------------------------

The top's make rules were moved from file dates to content stamps, and ``make signoff`` was run once more in a
clean checkout. Every database of both levels was byte-identical to the third rebuild's, both levels gave SIGNOFF
PASS with the same figures, and every project check passed again.

