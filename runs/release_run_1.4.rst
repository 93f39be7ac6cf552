.. ======================================================================
.. release_run_1.4.rst : release 1.4 sign-off from a clean clone
.. ======================================================================

==========================================
Run record: release 1.4 from a clean clone
==========================================

``make signoff-fast`` ran in one invocation from a clean clone of commit
``ba376ce``, with a build folder of its own and no step by hand. It built
the six earlier levels' layouts that the grade's frozen checks start from,
both grade levels to GDS, ran the whole sign-off of ``bdu_slice_fast``
beside the grade's own checks, equivalence, bench and probe, then of
``bdu_fast`` beside the grade's hand-off, its bad cases, the release 1.3
hand-off and their comparison. It ended with exit status 0 after 72
minutes. The following table gives the steps.

=========================================  ==========  ==========================================
step                                       duration    result
=========================================  ==========  ==========================================
six earlier levels and both grade levels   about 15    every level to GDS with metal fill
to GDS                                     min
whole sign-off of ``bdu_slice_fast``,      about 30    SIGNOFF OPEN, 27 checks passed with
beside ``checks-fast``, ``equiv-fast``,    min         ``record`` 20 of 20; every own check and
``equiv-fast-bad``, ``probe-fast``                     bad case passed, probe 16 cycles
whole sign-off of ``bdu_fast``, beside     about 25    SIGNOFF OPEN, 27 checks passed with
the grade's hand-off, its bad cases, the   min         ``record`` 20 of 20; hand-off check PASS,
1.3 hand-off and their comparison                      bad cases refused, LEF pins and outline
                                                       equal to release 1.3
total                                      72 min      exit status 0
=========================================  ==========  ==========================================

Both verdicts are OPEN, not PASS. What is open at each level is the
locked bench's run ``reset_both`` at 7.27 ns, in bench, coverage,
gate-level simulation and mutants, and at the top the level check that
reads the slice's verdict (run record of the 137.5 MHz grade). The
figures of both runs lie within 2% of those that the working build
recorded (``runs/signoff.csv``). All eight GDS came out bit for bit equal
to those of the working build: ``157a2196...``, ``a8f19abf...``,
``ab1d15c3...``, ``d3ee45c8...``, ``02ee9460...`` and ``db6f3a56...`` for
the six earlier levels, as in the run of release 1.3, and ``8f96badc...``
(``bdu_slice.gds``) and ``a66dc269...`` (``bdu.gds``) for the grade.

Not run here: ``make signoff`` of releases 1.0 to 1.3. Since its
clean-clone run of release 1.3 its inputs changed in the recipes'
variables, the fill script (which now counts the pieces over a wire and
drops pieces where tiles meet), the spare stage's fallback and the
targets run beside the 1.1 top's whole run (the patched model and hub
unit test moved there from CI). The six GDS of those levels, which this
run and CI rebuilt from clean clones, are bit for bit those of the
release 1.3 run.
