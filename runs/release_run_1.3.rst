.. ======================================================================
.. release_run_1.3.rst : make signoff from a clean clone of release 1.3
.. ======================================================================

=====================================
Run record: release 1.3 from a clone
=====================================

1 Run
=====

A clean clone of commit ``9eafd27`` was made beside the working
checkout, its ``build`` folder linked to an empty scratch folder, and
``make signoff`` was run in it once, in the background, with no step by
hand. It built all six levels from the committed files, ran the whole
sign-off of both slices side by side and then of each top in turn, each
beside the own checks and hand-off of one release, and last the hand-off
of release 1.3 with its bad cases. It ended with exit status 0. This is
the first run of the recipe that runs the tops one at a time; no run ran
out of memory. CI runs from other clean clones ran beside its first 60
minutes: one of commit ``8be9d25``, stopped after 36 minutes in the plan
script's slow search, then the passing one of commit ``ec7bcaf``. The following table gives the steps, timed from the files that
each wrote.

=========================================  ==========  ==========================================
step                                       duration    result
=========================================  ==========  ==========================================
memory list, synthesis, all six levels     20 min      every level to GDS with metal fill; 12 min
to GDS                                                 of it in the plan script's search of the
                                                       spares, since replaced (section 3)
whole sign-off of ``bdu_slice`` and of     31 min      SIGNOFF PASS, 30 checks, and SIGNOFF PASS,
``bdu_slice_spares``, side by side                     31 checks
whole sign-off of ``bdu`` beside the own   35 min      SIGNOFF PASS, 31 checks; every check and
checks, flat timing and hand-off of                    the 1.0 hand-off check PASS
release 1.0
whole sign-off of ``bdu_eco`` beside the   36 min      SIGNOFF PASS, 32 checks; every check and
own checks and hand-off of release 1.1                 the 1.1 hand-off check PASS
whole sign-off of ``bdu_spares`` beside    34 min      SIGNOFF PASS, 32 checks; every check and
the own checks and hand-off of release                 the 1.2 hand-off check PASS
1.2
whole sign-off of ``bdu_metal_eco``        37 min      SIGNOFF PASS, 32 checks; every own check
beside the own checks of release 1.3                   PASS, 18 hand mutants all caught
hand-off of release 1.3 and its bad cases  18 min      hand-off check PASS, every bad case refused
total, from the clone to the last step     211 min     every step passed
=========================================  ==========  ==========================================

Each whole run's ``record`` check compared its main figures with
``runs/signoff.csv`` and passed (20 of 20 items at each level). The
merged GDS of all six levels came out bit for bit equal to those of the
working build that the figures of the README come from (SHA-256
``157a2196...`` for ``bdu_slice.gds``, ``a8f19abf...`` for the release
1.0 ``bdu.gds``, ``ab1d15c3...`` for the release 1.1 ``bdu.gds``,
``d3ee45c8...`` for the release 1.2 ``bdu_slice.gds``, ``02ee9460...``
for the release 1.2 ``bdu.gds`` and ``db6f3a56...`` for the release 1.3
``bdu.gds``). The first five equal those of the release 1.2 run (run
record of release 1.2 from a clone), so releases 1.0 to 1.2 are rebuilt
exactly, and the 1.3 mask list equals that of the working build.

2 Figures against the README
============================

The following table gives the run's figures beside those of the README.

======================================  ================  ================
figure                                  README            this run
======================================  ================  ================
1.3 top setup, slow, func               +0.357 ns         +0.357 ns
1.3 top hold, worst                     +0.072 ns         +0.072 ns
1.3 top power, with the slices          257.33 mW         257.33 mW
1.3 IR drop                             0.067%            0.067%
1.3 cells added, removed, moved,        0, 0, 0, 0        0, 0, 0, 0
resized
1.3 nets rerouted                       19                19
1.3 masks                               Metal1, Via1,     Metal1, Via1,
                                        Metal2, Via2,     Metal2, Via2,
                                        Metal3            Metal3
1.3 flat timing, setup and hold         +0.078, +0.073    +0.078, +0.073
1.2 slice and top setup                 +0.102, +0.357    +0.102, +0.357
1.1 ECO setup and hold                  +0.358, +0.071    +0.358, +0.071
1.0 slice and top setup                 +0.114, +0.589    +0.114, +0.589
======================================  ================  ================

3 Notes
=======

- The clone is of commit ``9eafd27``. Commit ``ec7bcaf`` then replaced
  the plan script's plain enumeration of the spares (12 minutes for
  eight gates) by a branch-and-bound search in the same order; on the
  working build it wrote the same bound fix and report byte for byte,
  so the stage's stamp and the layout are unchanged. Later commits
  change records and documents.
- The step durations include the load of the CI runs beside the first
  60 minutes.
- The release 1.0 to 1.2 rows of the table above come from this run's
  reports; their whole runs are otherwise those of their own release
  records.
