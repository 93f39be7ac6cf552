.. ======================================================================
.. eco.rst : release 1.1 functional ECO of the top
.. ======================================================================

====================================
Run record: release 1.1 ECO of bdu
====================================

Change
======

Release 1.1 makes bit 3 of the detection record the ``clamped`` flag
(Spirula-BDU specification, section 8). The change is made as an ECO on
the final top database of release 1.0, whose RTL, scripts and bench stay
as they are. ``eco/rtl.patch`` adds ``cal_clamped`` to ``bdu_calib``
(found, calibration on, and the sum below 0 or above 2^24 - 1), wires it
through ``bdu`` and puts it into bit 3 of the record in ``bdu_detbuf``.
Release 1.0 has no spare cells, so this is a base-layer ECO: new gates
are placed in the gaps of the fill. Synthesis of release 1.0 kept the
flop of bit 3 (its registers are kept by name), so the patch adds no flop,
the clock tree gains no sink and the scan chains stay as they are.

Patch
=====

The patched RTL is synthesized on its own (``make synth-eco``, 3,174
cells against 3,172 for release 1.0). Synthesis restructures logic far
from the change, so a comparison by structure paired only 2,625 of 4,276
nets. ``scripts/eco_patch.py`` therefore simulates the release 1.0
synthesis netlist and the patched one on the same 8,192 random values at
every register, clock gate, macro output and input port, and compares the
nets at every named cell's inputs. One pin changed, the D of
``u_detbuf.det_data[3]``. Its cone in the patched netlist, cut at nets
whose values an old net has, is three gates:

.. code-block:: text

   cell eco__4999_ sg13g2_nand2b_1 Y=new:eco__2809_ A_N=old:_4409_/Y B=old:_4337_/Y
   cell eco__5002_ sg13g2_a21oi_1 Y=new:eco__2812_ A1=old:u_detbuf.rx_data[3]$_DFF_PP0_/Q A2=old:_3316_/Y B1=old:_5111_/Y
   cell eco__5003_ sg13g2_o21ai_1 Y=new:eco__2813_ A1=new:eco__2809_ A2=old:_5003_/Y B1=new:eco__2812_
   move u_detbuf.det_data[3]$_DFF_PP0_ D new:eco__2813_
   dead _5026_

The old nets are those of the existing adder and clamp logic of
``range``, so the patch reuses them. Equal values are no proof; the
equivalence checks below prove the result. The patch estimate gave the
ECO's goals in ``signoff/bdu_eco.toml`` (3 cells added, 1 removed, 0
moved, 10 nets whose pins change). The goals were written after one trial
of the ECO script in a scratch folder, which gave 19 rerouted nets; the
bound of 20 is twice the estimate, as derived in the configuration.

Stage
=====

``flow/bdu_eco/eco.tcl`` reads the final 1.0 database with its per-corner
extraction, removes the fill cells, adds the three gates and connects
them, moves the D pin, and sweeps the cone left without loads (one AND
gate, ``_5026_``, and its net). Each new cell starts at the mean of the
cells on its nets; every other cell is locked while the legalizer places
them, and gets its old status back after. The wires of the ten nets whose
pins changed are destroyed, the global route is updated incrementally and
the detailed router routes them. The fill cells go back in, and the final
stage writes the GDS, the metal fill, the extraction and the timing as
for the top (``make final-eco``). The stage took 1 s, the final stage 30 s.

A second placement rule was tried once: each new cell at the mean of its
inputs' drivers and its output's loads, leaving out the other loads of
wide nets. It gave +0.408 ns of setup, but the router took up more
neighbours and 22 nets were rerouted, over the goal of 20. Timing was met
without it, so the first rule stands.

Result
======

The table compares release 1.0's whole sign-off with the ECO's run of
every layout, logic and timing check (``--only`` without the bench
groups, run ``eco_layout``).

=====================  =============  =============
figure                 release 1.0    ECO
=====================  =============  =============
setup, slow (ns)       +0.589         +0.358
hold, fast (ns)        +0.070         +0.071
cells added            \-             3
cells removed          \-             1 (listed)
cells resized          \-             0
cells moved            \-             0
nets rerouted          \-             19
router violations      0              0 (14 in the first pass)
antenna nets           0              0
DRC                    0              0
LVS                    pass           pass
IR drop, VDD           0.067%         0.067%
power                  257.3 mW       257.3 mW
=====================  =============  =============

The worst setup path is now the new one, from ``u_detbuf.head_rec[13]``
through the adder into ``det_data[3]``:

.. code-block:: text

   9.708 ^ _5111_/Y (sg13g2_inv_1)
  10.001 v eco__5002_/Y (sg13g2_a21oi_1)
  10.428 ^ eco__5003_/Y (sg13g2_o21ai_1)
  10.439 ^ u_detbuf.det_data[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  10.794   data required time
   0.356   slack (MET)

The nets rerouted are the three new ones, the six that gained a load, the
one that lost a load, the removed one and eight neighbours that the
router took up in its repair passes. No clock net was rerouted. The
frozen check passed on ports, pins, pin order, outline, placement (with
``_5026_`` listed as removed) and the clock tree.

Whole run
=========

``signoff run signoff/bdu_eco.toml -j 4 --record`` (run ``bdu_eco``, on the
layout that commit ``a11a898`` builds) gave SIGNOFF PASS with 31 checks
passed in 40 minutes; ``rebuilt``, ``faults`` and ``record`` had nothing to
judge (the figures were written to ``runs/signoff.csv``). Some lines of its
log:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 103 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        48 of 48 items passed, 864 s
   PASS  bench        17 of 17 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1198 s
   PASS  lvs          12 of 12 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 2176 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS bdu_eco: 31 passed; not applicable: rebuilt, faults, record

Its figures equal those of the layout-check run above: setup +0.358 ns,
hold +0.071 ns, 257.3 mW, IR drop 0.067%, cells added 3, removed 1,
resized 0, moved 0, nets rerouted 19. The mutant checks caught 26 of 30
and 18 of 20, and the six survivors (4, 7, 28, 30, 91, 111) are those of
release 1.0's top, none in the change. DRC ran with the kit's extra rules
(the top has 5,467 cells of its own), the slice as a black box on its
passing run.

Checks
======

The following were run on the ECO's final layout and passed.

- Equivalence of the final netlist with the patched RTL (``make
  equiv-eco``), and refusal of the same netlist against the 1.0 RTL
  (``make equiv-eco-bad``). The 1.0 final netlist against the patched RTL
  ended undecided after 300 s, so that case is not used.
- Flat timing across the hierarchy: setup +0.091 ns, hold +0.071 ns, both
  modes at slow and fast, the same as release 1.0.
- Scan flush of all eight chains, four-state reset and the floorplan rules
  of the placed top on the final DEF (``make checks-eco``). The floorplan
  check, run on a final DEF for the first time, stopped every chain at the
  first hold delay cell until its pass-cell pattern took delay cells.
- The 1.1 hand-off views and their check (``make handoff``).

Mutants of the change
=====================

The sign-off mutant draw placed no mutant in the changed lines, so 18
mutants of the change were made by hand, each in a scratch copy of the
patched sources with one edit, and run through the top bench's calib and
workload runs (built as the sign-off bench builds them) and the hub unit
test. The unmutated copy passed all three. The scripts and copies were
scratch work and are not committed. The following table gives the
outcome.

========================================================  ==========  ===========  ==========
edit of the change                                        calib run   workload     hub unit
========================================================  ==========  ===========  ==========
``shifted < 0`` as ``shifted <= 0``                       caught      survived     caught
``shifted[24]`` as ``shifted[23]``                        caught      caught       caught
``shifted[24]`` as ``shifted[25]``                        survived    survived     caught
``calib_on`` term dropped                                 caught      survived     caught
``rec_found`` term dropped                                caught      caught       caught
``|`` as ``&``                                            survived    survived     caught
flag placed at bit 4                                      caught      caught       caught
``cal_weak`` in place of ``cal_clamped``                  caught      caught       caught
flag inverted                                             caught      caught       caught
flag stuck at 1                                           caught      caught       caught
``calib_on`` inverted                                     caught      caught       caught
``shifted < 0`` as ``shifted < -1``                       survived    survived     survived
``(shifted < 0) |`` dropped                               survived    survived     survived
``| shifted[24]`` dropped                                 survived    survived     caught
``shifted[24]`` as ``shifted >= 2^24 - 1``                survived    survived     caught
flag stuck at 0 (release 1.0)                             caught      caught       caught
low term ``shifted < -1``, high term without negatives    caught      survived     caught
high term alone, without negatives                        caught      caught       caught
========================================================  ==========  ===========  ==========

The two mutants that survive every test are equivalent to the change. The
sum lies between -2^23 and 2^24 + 2^23 - 2, and bit 24 is set for every
negative sum in that range, so the term ``shifted < 0`` adds nothing; a
Python sweep of every sum found no value where either mutant differs. The
last two rows take negative sums out of the high term, so that the low
term counts, and the calib run catches both, at a sum of exactly -1 and
with the low clamp missing. Every mutant of the high side (a sum above
2^24 - 1, or exactly 2^24 - 1 counted as clamped) is caught only by the
hub unit test, as the top bench cannot reach it. The top bench ends with
exit status 0 after a failure line. The sign-off command judges a run by
its lines, and so did the probe (a pass needs ``BENCH PASS``).

Notes
=====

- The model keeps ``qmax`` and ``count`` in a dropped slice record, which
  the specification leaves without payload. This is so since release 1.0.
  The cases assume ``det_ready`` high and hold no dropped record, and the
  model's new checks of dropped records compare only range and flags, so
  no check rests on it.
- The top bench reaches the clamp case only through the calib run, whose
  first case needs its second calibration table; ``+case=clamp`` alone
  does not run.
- A change of calibration from on to off between pings with clamped
  records is checked in the hub unit test; the top bench checks the change
  from off to on.

Not run: crosstalk and the metal fill's coupling in timing, as for release
1.0.
