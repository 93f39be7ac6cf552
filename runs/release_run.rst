.. ======================================================================
.. release_run.rst : make signoff from a clean clone of release 1.0
.. ======================================================================

=====================================
Run record: release 1.0 from a clone
=====================================

1 Run
=====

A clean clone of the release commit ``ca3e8f2`` was made beside the
working checkout, its ``build`` folder linked to an empty scratch folder,
and ``make signoff`` was run in it once, in the background. The run built
both levels from the committed files, ran the whole sign-off of the
slice and then of the top, and then the project's own checks, flat timing
and the hand-off. The following table gives its steps.

=====================================  =================  ==========================================
step                                   duration           result
=====================================  =================  ==========================================
memory list, synthesis, both layouts   5 min              slice and top to GDS with metal fill
to GDS
whole sign-off of ``bdu_slice``        31 min             SIGNOFF PASS, 30 checks with ``record``
whole sign-off of ``bdu``              35 min             SIGNOFF PASS, 31 checks with ``record``
own checks, flat timing, hand-off      11 min             every check PASS, hand-off check PASS
total                                  82 min             exit 0
=====================================  =================  ==========================================

The merged GDS of both levels came out bit for bit equal to those of the
working build that the figures of the README come from (SHA-256
``a8f19abf...`` for ``bdu.gds`` and ``157a2196...`` for
``bdu_slice.gds``), so the layouts are rebuilt exactly from the
committed files at the pinned thread counts.

2 Figures against the README
============================

The ``record`` check of each whole run compared the run's main figures
with ``runs/signoff.csv`` and passed (20 of 20 items at each level). The
following table gives the run's figures beside those of the README.

======================================  ================  ================
figure                                  README            this run
======================================  ================  ================
slice setup, slow, func                 +0.114 ns         +0.114 ns
slice hold, worst                       +0.089 ns         +0.089 ns
slice power                             62.9 mW           62.9 mW
top setup, slow, func                   +0.589 ns         +0.589 ns
top hold, worst                         +0.070 ns         +0.070 ns
top power, with the slices              257.3 mW          257.3 mW
slice die area                          1,600,540 um2     1,600,540 um2
top die area                            7,089,463 um2     7,089,463 um2
pair latency, stall, interval, pairs    16, 0, 2, 32,768  16, 0, 2, 32,768
flat timing, setup and hold             +0.091, +0.070    +0.091, +0.070
======================================  ================  ================

No figure of the README differs from this run, so the README was not
corrected.

3 Own checks
============

The own checks that ``make signoff`` runs after the whole runs all
passed: the floorplan check of both levels (starting utilization 29.3%
in the hub and 62.2% in the slice) and its 14 bad floorplans and the
slice at a 57% target, each refused; the withdrawn-memory check and its
bad netlist; the stage check of both final layouts and its bad database;
the route check and the fill refusal; the latency comparison and its bad
probe; the scan flush of both levels through every chain and its
stand-ins; the four-state reset of both levels and its stand-in; flat
timing at slow and fast in both modes; and the hand-off check.

Not run by ``make signoff``: the bad cases of the hand-off check (run on
the working build, run record of the hand-off views), the density rules
(run record of density and metal fill) and CI, which was run on its own
clean clone.
