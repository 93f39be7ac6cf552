.. ======================================================================
.. spares.rst : release 1.2 spare cells of the slice and the hub
.. ======================================================================

==========================================
Run record: release 1.2 spare cells
==========================================

Plan
====

Release 1.2 adds spare cells to the final slice of releases 1.0 and 1.1
and to the hub of the final top of release 1.1, so that a later fix can
be made in the metal layers alone. The plan is in the Spirula-BDU
physical design, slice section 7, and the top-level physical design,
section 13. The following table gives it by level.

====================  =============================  =============================
item                  slice (``bdu_slice_spares``)   hub (``bdu_spares``)
====================  =============================  =============================
clusters              51: 4 by 9 over the logic      12, placed by a cover of the
                      column, 5 along each band      hub's cells
mix                   14 spares, 4 ties              11 spares, 3 ties
spare cells           714 (1.6% of 43,607)           132 (2.4% of 5,461)
tie cells, tie nets   204, 204                       36, 36
farthest cell from    143.3 um (corner of the        128.6 um
a target, planned     logic column)
====================  =============================  =============================

The goals of the stage in both sign-off configurations were written from
this plan, with the derivation in a comment: the cells added, none
removed or moved, and at most twice the tie nets rerouted, the ratio of
the release 1.1 ECO (19 for 10). The stage ran once in its first form
on both levels before the goals were written; its log gave the planned
918 and 168 cells, and its rerouted nets were not read before the goals
were written.

Stage and its attempts
======================

``flow/spares/spares.tcl`` works on each level's final database. It
removes the fill, creates the cells and tie nets, legalizes the new cells
with every start cell locked, checks that no start cell moved, routes the
tie nets incrementally and puts the fill back. The first form of the
stage let the detailed router route the tie nets freely. The new cells
then touched Metal1 wires that the top's router had run over free sites
(3,259 Metal1 wire segments in the top, none in the slice), and access to the
new pins cost neighbours their wires. The following table gives the
rerouted nets of each form, as the sign-off command's frozen check
counts them.

===  =======================================================  =========  ========
run  form of the stage                                        slice      top
===  =======================================================  =========  ========
1    free routing                                             468        128
2    sites under Metal1 wiring barred; every start wire held  423        79
     as special wiring, nets over the spares' pins freed
3    sites under Metal2 wiring also avoided within 25 um;     404        74
     only nets over pins shut in are freed, found by their
     Metal2 tracks and by the router's report
4    as 3; the hub's targets searched again on cell centres   404        63
     and a 5 um grid, spares moved up to 40 um in the hub
goal                                                          408        72
===  =======================================================  =========  ========

Run 1's figure for the slice was counted from the start and final DEFs,
as wires that differ, and its figure for the top by a frozen check of the
sign-off command; every other figure is the frozen check's. In run 2 the held
wiring left some spare pins without any access point, so the nets over
them are freed before the tie nets are routed. In run 3 each pin that
the held wiring shuts in is found by the Metal2 tracks that cross it.
Where the router still stops, its report names the pins or their kinds,
and only the nets near those pins are freed. In the slice, 210 pins were
shut in, 196 nets were freed by their tracks, then 18 more around the
three ``mux2_1`` pins that the router named. The hub's first targets had
been searched on cell origins with a rough centre offset and read 143 um
on true centres. Searched again on the cells' centres, they leave 21 um
of the reach target, so the hub's spares could move further to sites
clear of Metal2 wiring. The count and mix of the clusters, and so the
goals, are unchanged.

Results
=======

The following table gives the figures of both levels before and after
the stage. Slack, power and IR drop are the sign-off command's whole runs
(``runs/signoff.csv``: ``bdu_slice`` and ``bdu_eco`` before,
``bdu_slice_spares`` and ``bdu_spares`` after). Reach comes from
``make check-spares``, flat timing from ``make checks-spares``.

=================================  ===============  ===============  ===============  ===============
figure                             slice before     slice after      top before       top after
=================================  ===============  ===============  ===============  ===============
clusters, complete                 \-               51, 51           \-               12, 12
worst reach                        \-               146.82 um        \-               140.93 um
tie nets                           \-               204              \-               36
router violations, final           0                0                0                0
DRC (sign-off deck)                clean            clean            clean            clean
setup, slow                        +0.114 ns        +0.102 ns        +0.358 ns        +0.357 ns
hold, worst                        +0.089 ns        +0.089 ns        +0.071 ns        +0.072 ns
power                              62.908 mW        62.919 mW        257.283 mW       257.328 mW
leakage                            9.823 uW         9.950 uW         1.548 uW (hub)   1.575 uW (hub)
IR drop                            0.050%           0.050%           0.067%           0.067%
cells added, removed, moved        \-               918, 0, 0        \-               168, 0, 0
nets rerouted                      \-               404              \-               63
flat timing, setup and hold        \-               \-               +0.091, +0.071   +0.078, +0.073
=================================  ===============  ===============  ===============  ===============

The router's first pass around the held wiring left 283 violations in
the slice and 33 in the hub, and its repair passes cleared them. The
slice's setup slack fell by 0.012 ns through the coupling of the new tie
wires beside the lane products. The following lines are from the spare
check of the slice.

.. code-block:: text

   clusters: 51 planned, 51 complete, 714 spare cells, 204 tie cells (4 needed in each), 0 other cells named spare_*
   reach: 43579 cells counted in the regions (logic, band1, band2, band3), limit 150 um, worst 146.82 um from _66291__9 (sg13g2_tielo) to c08
   ties: 204 tie nets from sg13g2_tielo L_LO, at most 8 loads (limit 8)
   SPARE CHECK PASS

Most spare cells lie within 25 um of their cluster's target (median 15 um
in the slice, 14 um in the hub). Where free sites were short, some lie
further away: up to 116 um in the slice (the flop of ``c36`` at the west
end of band 1) and 76 um in the hub. The pictures ``bdu_slice_spares.png``
and ``bdu_spares_hub.png`` ring every cluster.

Checks
======

Both final netlists are proved equivalent to the release 1.1 RTL with
their spares in them (``make equiv-slice-spares``, ``make equiv-spares``).
The spares drive no net, so no compared output or register depends on
them. The slice netlist with one gate swapped and the top netlist against
the release 1.0 RTL were both answered "not equivalent" (``make
equiv-spares-bad``). The scan flush of all eight chains and the four-state
reset pass on both netlists, and the floorplan rules pass on both final
DEFs, with the spare flops kept out of the chain rule. The spare check
refuses each of its bad cases (a cluster removed, an open input, a spare
flop on a scan chain or on a clock net, a cell out of reach, a tie net
over its load limit, a connected output), the chain trace and the
floorplan check refuse a spare flop put on a chain, and the hand-off check
refuses a spare list with a line lost or moved, or missing.

Not run: crosstalk and the fill's coupling in timing, as for the earlier
releases; the kit's density rules and its extra DRC rules inside the
slice, as for release 1.0; and no metal-only fix has been made with the
spares.
