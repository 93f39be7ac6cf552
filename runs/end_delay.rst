.. ======================================================================
.. end_delay.rst : end-of-ping delay at every K
.. ======================================================================

============================================
Run record: the end-of-ping delay at every K
============================================

Cause
=====

``slice_detect`` delayed ``mark_end`` by a fixed 43 cycles, so that the
end of a ping is seen in the cycle of its last state write. The figure
held at K = 8 only. ``slice_estimate`` starts at the slot's last lag, so
its latency is 18 + K cycles, and a slot's state write comes 35 + K
cycles after its position 0 is on the lag stream. At K = 4 and K = 6 the
end of a ping therefore came 8 - K cycles after its last state write.
When the next ping's first slot of local beam 0 wrote its fresh state in
between, the end cleared ``front_pending``, the walk started with
``front_active`` = 0, and it read beam 0's new state and sent it as an
ordinary record not found, where the specification (section 6.3) asks
for the ping's detection or a dropped record counted in ``DROPS``.

Fix
===

The delay is ``35 + LAGS`` cycles (43 at K = 8). The comments of
``slice_detect`` and ``slice_estimate`` and the specification (sections
4.3 and 4.4) give the latencies for every K. Every other figure that held
at K = 8 only was looked for in the RTL, the model, the unit tests, the
benches and the documents. The following were mended:

* the unit tests take their lag widths from ``LAG_BITS``, the slice
  model's monitor edges (S + 7 to S + 6 + K) and the hub test's ``ID``
  value from ``LAGS``, with the release 1.3 unit patch changed to match;
* the slice back cases say that they are for K = 8, since their walk
  timing follows from the estimate's latency;
* the specification's latency table gives the last lag write at edge
  8 + K.

Two comments in the locked RTL still state figures that hold at K = 8
only and are listed in ``signoff/pending``: the control's copy times
(S + 10 and S + 13, which are S + 2 + K and S + 5 + K) and the power
capture in the estimate (9 - K cycles, not one, before position 0 leaves
the CORDIC). The other figures found are bounds that hold for every K up
to 8: the 256 words of a sum bank, the 16-pair window ring, ``LAG_BITS``
of 3 and the bench's latency bound of 18 (8 + K at most).

Test
====

The ping gap test (``tb/unit/ping_gap_tb.sv``) builds ``bdu`` with K = 4
and K = 6 and sends two 16-sample pings at one pair every 2 cycles, the
second ``bf_first`` 2 cycles after the first ping's last pair (seed 5,
every slice's local beam 0 found in the first ping). ``make
unit-ping-gap-bad`` runs it on a copy of the detector with the delay of
43 cycles, which is the RTL before the fix. The lines are from the runs
on commit ``831f4a8``.

====================  ==========================================================
run                   bench's lines
====================  ==========================================================
K = 4, delay 43       ``ERROR edge 8629: ping 0 beam 0: record 0000000000000000,
                      expected 00062cd300000061 or dropped 0000000000000002``,
                      ``FAIL ping_gap_tb K = 4 gap 2: 2 errors`` (beam 1 too)
K = 6, delay 43       ``ERROR edge 8628: ping 0 beam 0: record 0000000000000000,
                      expected 000836d300000061 or dropped 0000000000000002``,
                      ``FAIL ping_gap_tb K = 6 gap 2: 1 errors``
K = 4, 35 + K         ``PASS ping_gap_tb K = 4 gap 2: 512 records, 0 dropped``
K = 6, 35 + K         ``PASS ping_gap_tb K = 6 gap 2: 512 records, 0 dropped``
K = 8, 35 + K         ``PASS ping_gap_tb K = 8 gap 2: 512 records, 0 dropped``
====================  ==========================================================

By hand with ``+gap``, the mended RTL passed at gaps of 2 to 8 and 10
cycles for K = 4, 6 and 8. The old delay failed at gaps 2 to 4 for K =
4 and at gap 2 for K = 6, and passed at every gap for K = 8. The
first-ping records came out found, never dropped, so the bench's branch
for a dropped record was not exercised. The other unit tests and the
sign-off bench stay at K = 8.

Netlists and layouts
====================

At K = 8 the delay is 43 cycles as before, so no logic changes. The
equivalence check of the last netlist of every level against the mended
RTL, with each release's patches applied, passed for all eight levels
(``make equiv-slice equiv-top equiv-eco equiv-slice-spares equiv-spares
equiv-meco equiv-fast`` on the RTL of commit ``8431869``, exit status 0
for each). No level was laid out again. The flow rebuilt from the mended
RTL gives every GDS bit for bit equal to that of release 1.4 (first eight
hex digits of SHA-256):

======================  ==========
level                   GDS
======================  ==========
``bdu_slice``           35fb5c63
``bdu``                 002f9d8a
``bdu_eco``             441255ff
``bdu_slice_spares``    d8536f3a
``bdu_spares``          6dddb11f
``bdu_metal_eco``       308f371f
``bdu_slice_fast``      29411d61
``bdu_fast``            5b9d0a64
======================  ==========

Sign-off
========

Every level was signed off again on the mended RTL from clean clones,
each run in one invocation of make with no step by hand. ``make
signoff`` from commit ``8431869`` ended with exit status 0 after 185
minutes, with every own check, equivalence, hand-off check and bad case
of releases 1.0 to 1.3 passing beside the whole runs. ``make
signoff-fast`` from commit ``fa71186`` ended with exit status 0 after 84
minutes, with the grade's own checks, equivalence, probe, hand-off check,
bad cases, comparison with release 1.3 and all 121 runs of the bench at
four periods passing. Its top's run started 45 s before the last top
run of ``make signoff`` had ended, and was held (stopped, then
continued) until that run had ended. The following table gives the whole
runs. Each ``record`` check passed with 20 of 20 figures within 2% of
``runs/signoff.csv``, and every figure equals that of release 1.4. The
grade's levels count one check more than in release 1.4 because their
``record`` check now has figures to compare.

======================  ============  =======  =========  =========  =========  ========
level                   verdict       passed   setup      hold       power      IR drop
======================  ============  =======  =========  =========  =========  ========
``bdu_slice``           SIGNOFF PASS  30       +0.114 ns  +0.089 ns  62.91 mW   0.050%
``bdu_slice_spares``    SIGNOFF PASS  31       +0.102 ns  +0.089 ns  62.92 mW   0.050%
``bdu``                 SIGNOFF PASS  31       +0.589 ns  +0.070 ns  257.28 mW  0.067%
``bdu_eco``             SIGNOFF PASS  32       +0.358 ns  +0.071 ns  257.28 mW  0.067%
``bdu_spares``          SIGNOFF PASS  32       +0.357 ns  +0.072 ns  257.33 mW  0.067%
``bdu_metal_eco``       SIGNOFF PASS  32       +0.357 ns  +0.072 ns  257.33 mW  0.067%
``bdu_slice_fast``      SIGNOFF PASS  31       +0.145 ns  +0.086 ns  70.30 mW   0.058%
``bdu_fast``            SIGNOFF PASS  32       +0.215 ns  +0.084 ns  287.3 mW   0.048%
======================  ============  =======  =========  =========  =========  ========

CI (``.ci/run``, which runs ``make ci``) passed from clean clones of
commit ``50eed8c`` in 1,306 s, beside the first hour of ``make
signoff``, and of commit ``fa71186`` in 1,134 s, beside the grade top's
run. Both clones and both sign-off clones built all eight GDS with the
hashes above.
