.. ======================================================================
.. release_run_1.4.rst : release 1.4 sign-off from clean clones
.. ======================================================================

==========================================
Run record: release 1.4 from clean clones
==========================================

1 Runs
======

After the last change that moves a GDS or a check, CI, ``make
signoff-fast`` and ``make signoff`` each ran once from a clean clone of
its own, with a build folder of its own and no step by hand. The
following table gives the three runs.

=======================  ==========  ==========  ========================================================
run                      commit      duration    result
=======================  ==========  ==========  ========================================================
``.ci/run`` (make ci)    ``7683ebb`` 22.7 min    exit status 0, empty ``HOME``, nothing else on the
                                                 machine; all eight GDS bit for bit those of the working
                                                 build
``make signoff-fast``    ``7683ebb`` 96 min      exit status 0; ``bdu_slice_fast`` SIGNOFF PASS (30
``SIGNOFF_RECORD=``                              checks), ``bdu_fast`` SIGNOFF PASS (31 checks), every
``--record``                                     own check, bad case and hand-off check passing
``make signoff``         ``350b78a`` 217 min     exit status 0; all six earlier levels SIGNOFF PASS, every
                                                 own check, hand-off check and bad case passing
=======================  ==========  ==========  ========================================================

2 CI
====

CI ran the eight levels' layouts in one make and, beside them on 8
cores, the checks that need the sources alone. The layouts of the six
earlier levels took 12 minutes, the grade's two levels 9 minutes, its
early checks and equivalence under 2 minutes. Beside them, the grade's
bench and coverage at both levels took 3.5 minutes, its mutants 10
minutes and the bench's directed reset drops and bad copies about 1
minute, all done 14.7 minutes into the run. The run before
it, from a clean clone of commit ``a93784d`` with every step one after
the other and the equivalence of the earlier levels still in CI, passed
in 1,856 s, 56 s over the 30 minutes.

3 make signoff-fast
===================

The run built the grade's slice, the six earlier levels and the grade's
top to GDS (20 minutes), ran the whole sign-off of ``bdu_slice_fast``
(35 minutes) beside the grade's own checks, equivalence, probe and the
bench's directed reset drops and bad copies, then of ``bdu_fast`` (41
minutes) beside the grade's hand-off, its bad cases, the release 1.3
hand-off, their comparison and the bench at four periods. With
``SIGNOFF_RECORD=--record`` the whole runs wrote their figures to
``runs/signoff.csv``, which this commit holds; the slice's setup slack
had moved by 2.4% with its new spares. The top's run shared the machine
with the builds and slice runs of ``make signoff``, which was started
once the grade slice's run had passed; the two slice runs of ``make
signoff`` were held (stopped, then continued) for 13 minutes while the
grade top's run held its largest memory, since a top beside two slices
came within 10 GB of the machine's 48.

The verdict lines were::

   SIGNOFF PASS bdu_slice_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bdu_fast: 31 passed; not applicable: rebuilt, faults, record

The slice's mutants leave survivors 1, 12 and 15 and the top's 4, 7, 28,
30, 91 and 111, those of release 1.0 (run record of the 137.5 MHz grade,
section "Mutants").

4 make signoff
==============

The run was started from a clean clone of commit ``350b78a`` once the
grade slice's whole run had passed, and ended with exit status 0 after
217 minutes. Its builds and both slices' runs shared the machine with the
grade top's run (section 3). The following table gives the whole runs,
each beside the own checks, flat timing, equivalence and hand-off check
of its release; the last top's run also had the release 1.3 hand-off and
its bad cases beside it.

======================  ============  =======  =========  =========  =========  ========
level                   verdict       passed   setup      hold       power      IR drop
======================  ============  =======  =========  =========  =========  ========
``bdu_slice``           SIGNOFF PASS  30       +0.114 ns  +0.089 ns  62.91 mW   0.050%
``bdu_slice_spares``    SIGNOFF PASS  31       +0.102 ns  +0.089 ns  62.92 mW   0.050%
``bdu``                 SIGNOFF PASS  31       +0.589 ns  +0.070 ns  257.28 mW  0.067%
``bdu_eco``             SIGNOFF PASS  32       +0.358 ns  +0.071 ns  257.28 mW  0.067%
``bdu_spares``          SIGNOFF PASS  32       +0.357 ns  +0.072 ns  257.33 mW  0.067%
``bdu_metal_eco``       SIGNOFF PASS  32       +0.357 ns  +0.072 ns  257.33 mW  0.067%
======================  ============  =======  =========  =========  =========  ========

Every run's ``record`` check passed with 20 of 20 figures within 2% of
``runs/signoff.csv``, so none of those figures moved with the bench's fix
or the fill. The mask list of release 1.3 against release 1.2, made again
in this clone, gives Metal1, Metal2, Metal3, Via1 and Via2, as before, and
the release 1.3 hand-off check passed.

5 GDS
=====

Every clone built all eight GDS bit for bit equal to those of the working
build. The first eight hex digits of their SHA-256 are given in the
following table.

======================  ==========  ==================================================
level                   GDS         note
======================  ==========  ==================================================
``bdu_slice``           35fb5c63    metal fill with holes (157a2196 before)
``bdu``                 002f9d8a    metal fill with holes (a8f19abf before)
``bdu_eco``             441255ff    metal fill with holes (ab1d15c3 before)
``bdu_slice_spares``    d8536f3a    metal fill with holes (d3ee45c8 before)
``bdu_spares``          6dddb11f    metal fill with holes (02ee9460 before)
``bdu_metal_eco``       308f371f    metal fill with holes (db6f3a56 before)
``bdu_slice_fast``      29411d61    the grade's own spare plan (8f96badc before)
``bdu_fast``            5b9d0a64    the grade's own spare plan (a66dc269 before)
======================  ==========  ==================================================
