.. ======================================================================
.. release_run_1.2.rst : make signoff from a clean clone of release 1.2
.. ======================================================================

=====================================
Run record: release 1.2 from a clone
=====================================

1 Run
=====

A clean clone of commit ``f12a3fa`` was made beside the working checkout,
its ``build`` folder linked to an empty scratch folder, and ``make
signoff`` was run in it in the background. The run built all five levels
from the committed files and ran the whole sign-off of both slices side
by side, then of the release 1.0 and 1.1 tops side by side. The kernel
stopped the release 1.0 top's run after 9 minutes for want of memory (one
of its processes held 25 GB while the other top's run was at its own
peak), and ``make signoff`` stopped once the release 1.1 top's run had
passed. The rest of the recipe was then run by hand in the same clone,
one step after the other: the release 1.0 top's whole run alone, then the
release 1.2 top's whole run beside the own checks and hand-off checks of
releases 1.0 and 1.1, then the own checks and the hand-off of release
1.2. The recipe of ``make signoff`` was changed after this run (commit
``d220fc7``) to run the tops one at a time, each beside a release's own
checks; that recipe has not been run from a clean clone. The following
table gives the steps, timed from the files that each wrote.

=========================================  ==========  ==========================================
step                                       duration    result
=========================================  ==========  ==========================================
memory list, synthesis, all five levels    7 min       every level to GDS with metal fill
to GDS
whole sign-off of ``bdu_slice`` and of     29 min      SIGNOFF PASS, 30 checks, and SIGNOFF PASS,
``bdu_slice_spares``, side by side                     31 checks, both with ``record``
whole sign-off of ``bdu`` and of           35 min      ``bdu_eco`` SIGNOFF PASS, 32 checks with
``bdu_eco``, side by side                              ``record``; ``bdu`` stopped by the kernel
                                                       for want of memory after 9 minutes
whole sign-off of ``bdu`` alone, by hand   34 min      SIGNOFF PASS, 31 checks with ``record``
whole sign-off of ``bdu_spares`` beside    36 min      SIGNOFF PASS, 32 checks with ``record``;
the own checks and hand-offs of releases               every own check PASS, both hand-off
1.0 and 1.1, by hand                                   checks PASS
own checks and hand-off of release 1.2,    12 min      every check PASS, hand-off check PASS
by hand
total, from the clone to the last step     163 min     every step passed but the stopped run
=========================================  ==========  ==========================================

The merged GDS of all five levels came out bit for bit equal to those of
the working build that the figures of the README come from (SHA-256
``157a2196...`` for ``bdu_slice.gds``, ``a8f19abf...`` for the release
1.0 ``bdu.gds``, ``ab1d15c3...`` for the release 1.1 ``bdu.gds``,
``d3ee45c8...`` for the release 1.2 ``bdu_slice.gds`` and ``02ee9460...``
for the release 1.2 ``bdu.gds``). The first three also equal those of the
release 1.1 run (run record of release 1.1 from a clone), so releases
1.0 and 1.1 are rebuilt exactly.

2 Figures against the README
============================

The ``record`` check of each whole run compared the run's main figures
with ``runs/signoff.csv`` and passed (20 of 20 items at each level). The
following table gives the run's figures beside those of the README.

======================================  ================  ================
figure                                  README            this run
======================================  ================  ================
1.2 slice setup, slow, func             +0.102 ns         +0.102 ns
1.2 slice hold, worst                   +0.089 ns         +0.089 ns
1.2 top setup, slow, func               +0.357 ns         +0.357 ns
1.2 top hold, worst                     +0.072 ns         +0.072 ns
1.2 top power, with the slices          257.33 mW         257.33 mW
1.2 IR drop, slice and top              0.050%, 0.067%    0.050%, 0.067%
1.2 cells added, removed, moved         918, 0, 0 and     918, 0, 0 and
                                        168, 0, 0         168, 0, 0
1.2 nets rerouted                       404 and 63        404 and 63
1.2 worst reach, slice and hub          146.82, 140.93    146.82, 140.93
1.2 flat timing, setup and hold         +0.078, +0.073    +0.078, +0.073
1.2 mutants, top, all and control       86.7%, 90%        86.7%, 90%
1.0 slice and top setup                 +0.114, +0.589    +0.114, +0.590
1.1 ECO setup and hold                  +0.358, +0.071    +0.358, +0.071
======================================  ================  ================

The release 1.0 top's setup reads +0.5895 ns in this run and +0.589 ns in
the README, which is the same figure rounded. No figure of the README
differs from this run, so the README was not corrected.

3 Own checks
============

The own checks of releases 1.0 and 1.1 passed as in the release 1.1 run,
and both of their hand-off checks passed. On release 1.2, the equivalence
of both final netlists with the release 1.1 RTL passed and both bad cases
were refused; the spare check passed on both final DEFs and refused its
bad cases; the scan flush of all eight chains, the four-state reset, flat
timing at slow and fast in both modes and the floorplan rules passed on
both layouts, and the chain trace and the floorplan check refused a spare
flop put on a chain; the spare lists and cluster pictures were made; and
the release 1.2 hand-off check passed.

Not run by ``make signoff``: the bad cases of the hand-off check (run on
the working build for all three releases), the density rules and CI,
which was run on its own clean clone.
