.. ======================================================================
.. release_run_1.1.rst : make signoff from a clean clone of release 1.1
.. ======================================================================

=====================================
Run record: release 1.1 from a clone
=====================================

1 Run
=====

A clean clone of commit ``e3f1a09`` was made beside the working checkout,
its ``build`` folder linked to an empty scratch folder, and ``make
signoff`` was run in it once, in the background. The run built the slice,
the release 1.0 top and the release 1.1 ECO from the committed files, ran
the whole sign-off of the slice and then of both tops side by side, and
then the project's own checks, flat timing and the hand-off of release
1.0, and the ECO's own checks and the hand-off of release 1.1. The
following table gives its steps, timed from the files that each wrote.

=========================================  ==========  ==========================================
step                                       duration    result
=========================================  ==========  ==========================================
memory list, synthesis, both levels and    5 min       slice, top and ECO to GDS with metal fill
the ECO to GDS
whole sign-off of ``bdu_slice``            30 min      SIGNOFF PASS, 30 checks with ``record``
whole sign-off of ``bdu`` and of           36 min      SIGNOFF PASS, 31 checks, and SIGNOFF PASS,
``bdu_eco``, side by side                              32 checks, both with ``record``
own checks, flat timing, release 1.0       11 min      every check PASS, hand-off check PASS
hand-off
ECO's own checks, release 1.1 hand-off     11 min      every check PASS, hand-off check PASS
total                                      93 min      exit 0
=========================================  ==========  ==========================================

The merged GDS of all three came out bit for bit equal to those of the
working build that the figures of the README come from (SHA-256
``157a2196...`` for ``bdu_slice.gds``, ``a8f19abf...`` for the release
1.0 ``bdu.gds`` and ``ab1d15c3...`` for the release 1.1 ``bdu.gds``). The
two GDS files of the slice and of the release 1.0 top also equal those
of the release 1.0 run (run record of release 1.0 from a clone), so
release 1.0 is rebuilt exactly.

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
release 1.0 top setup, slow, func       +0.589 ns         +0.589 ns
release 1.0 top hold, worst             +0.070 ns         +0.070 ns
ECO setup, slow, func                   +0.358 ns         +0.358 ns
ECO hold, worst                         +0.071 ns         +0.071 ns
ECO power, with the slices              257.3 mW          257.3 mW
ECO IR drop                             0.067%            0.067%
ECO cells added, removed, moved         3, 1, 0           3, 1, 0
ECO nets rerouted                       19                19
ECO mutants, all and control            86.7%, 90%        86.7%, 90%
ECO flat timing, setup and hold         +0.091, +0.071    +0.091, +0.071
======================================  ================  ================

No figure of the README differs from this run, so the README was not
corrected.

3 Own checks
============

The own checks of release 1.0 passed as in the release 1.0 run. On the
ECO, the equivalence of its final netlist with the patched RTL passed and
its check against the release 1.0 RTL was refused as it must be; the
patch derivation's cases, the scan flush of all eight chains, the
four-state reset, flat timing at slow and fast in both modes and the
floorplan rules on the final DEF passed; and the release 1.1 hand-off
check passed.

Not run by ``make signoff``: the bad cases of the hand-off check (run on
the working build for both releases), the density rules and CI, which was
run on its own clean clone.
