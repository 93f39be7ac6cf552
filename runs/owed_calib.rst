.. ======================================================================
.. owed_calib.rst : calibration of owed pings, and the tops laid out again
.. ======================================================================

================================================================
Run record: calibration of owed pings, and the tops laid out again
================================================================

Cause
=====

The range, ``weak``, ``clamped`` and ``uncalibrated`` of a record use the
calibration setting of its own ping (Spirula-BDU specification, section
8). At each service start the hub took ``calib_on`` from the last two
kept ends, ``(waiting == 1) ? calib_last : calib_prev``. A slice counts
an end only at its own end event, 34 + K cycles after the hub passes the
end on, so when two single-pair pings (B, C) ended shortly before the
permit toggled, the hub owed three pings (A, B and C) at A's service
start while the slices owed A alone and sent it whole. A was then the
third-last kept ping, and its records took B's setting: beam 0 came out
as ``0x00084eb500000171`` (range without the offset, ``uncalibrated``
= 1) where ``0x00a4bab500000161`` is right.

Fix
===

``bdu_detbuf`` keeps the setting of every kept ping in a 255-entry
history (``calib_hist``, the last kept end in bit 0), shifted on a gated
clock whose enable is a kept end. At a service start ``calib_on`` takes
entry ``waiting - 1``, the oldest owed ping, which is the ping that the
walk sends, for any number of owed pings and any spacing of their ends.
The read is padded to 256 entries, since synthesis refused a read that
can pass the end of the vector (``waiting`` is 0 only when no service
starts). The history adds 255 flops and a read mux to the hub, and the
top's synthesis gives 3,703 cells, 1,228 of them registers. The slices
are unchanged (commit ``8dc7d8b``).

Test
====

The owed-ping calibration test (``tb/unit/owed_calib_tb.sv``, ``make
unit-owed-calib``, cases in ``tests/cases/owed_calib/``) keeps a ping of
16 samples with calibration on owed behind a single-pair ping that
waits on ``det_*``, writes ``CONTROL`` to 0, and sweeps B's end in
one-cycle steps from 4 cycles after the permit toggle (d = -4) to 68
before it, with C at the first edge after B's ``bf_ready`` hold. It runs
the block with the release 1.3 patches, whose records carry ``clamped``
and ``uncalibrated``. The lines are from the runs on commit ``1958421``.

==========================  ==================================================================
run                         result
==========================  ==================================================================
mended, K = 4, 6, 8         73 points pass at each K; A is sent whole up to d = 38, 40 and 42
                            and with every record dropped from there on
before, K = 4               24 of 73 points fail (d = 15 to 38), ``ping 1 beam 0: wrong
                            calibration, 000e187100000131, expected 00aa847100000121``
before, K = 6               26 of 73 points fail (d = 15 to 40)
before, K = 8               28 of 73 points fail (d = 15 to 42)
==========================  ==================================================================

At each failing point every found record of A came out with B's
setting, and whether A was sent whole or dropped was the same as on the
mended RTL. The lost ping test passes on the mended RTL at K = 4, 6 and
8, its bad target refuses the RTL before the lost-ping mend, and its
three hand mutants are caught (the mutant that moves the history on
every end now edits the history's clock enable). Not checked: the
payload of B and C (a single-pair ping's payload is not specified), a
``CONTROL`` write during the owed ping's readout, the monitor on, and
more than three pings owed.

Layouts
=======

The mend changes the hub's logic at K = 8, so every level that holds the
hub was laid out again from synthesis by its own stages. The three slice
levels are unchanged, and their GDS are those of commit ``b31bde5``. The
new top netlist renames every gate, so each release stage was derived
again on it. The following table gives what each stage needed.

=======================  =====================================================================
stage                    result
=======================  =====================================================================
1.0 top                  flow report at the final stage: setup +0.176 ns (slow), hold +0.072
                         ns (fast), 0 router violations
1.1 ECO                  patch of 7 gates and one dead gate (``_05345_``); two drivers at 8
                         pins copied (``eco_copy__03597_``, ``eco_copy__05504_``); 9 cells
                         added, 22 nets routed (39 rerouted by the frozen check); goals from the rule set before the first
                         run: at most 12 cells and 50 nets (the patch's 25 and as many again)
1.2 hub spares           the clusters of the earlier top left ``u_detbuf.calib_hist[108]``
                         174.00 um from c03; 12 targets planned again (farthest cell centre
                         134.9 um); 168 cells, 36 tie nets, no start cell moved, 41 nets freed
                         over shut spare pins, 57 nets rerouted (goal 72); worst reach 149.53
                         um
1.3 metal fix            the fix file named the earlier netlist (``net _2902_ is not in the
                         start netlist``); rebound to the new names, 8 spares, 20 nets, no
                         neighbour rerouted, ``FIX MATCHES``
137.5 MHz top            flow report: setup +0.239 ns, hold +0.054 ns; hub spares planned
                         again (load_slew2117 was 161.60 um out), worst reach 140.86 um
=======================  =====================================================================

Two points of the 1.3 fix needed more than new names. The bit-4 term
``_03041_`` and its two equals ``net1662`` and ``net1661`` each drive 8
pins, and only ``net1661`` runs below Metal4, so the spare buffer now
takes a load of ``net1661`` (``_05575_/B1``). The new o21ai of prdata[9]
(``_04538_``) has no constant input, so the earlier change of its B1 no
longer gave the release 1.3 function: the plan script reported ``support
of u_regs.prdata[9]$_DFF_PP0_/D: 25 sources, DIFFERENT``, with a
counterexample (found by an ad hoc compare over every value of the 25 sources)
at an ID read with ``apb_psel`` high and every other source low, where
the earlier change gave 0 and release 1.3 gives 1. An exhaustive compare
showed that at an ID read the release 1.3 D of prdata[9] is the old D or
the old D of prdata[8], which an or2 and a mux2 now give. The plan's
four bad cases were made again from the new fix with one edit each and
are refused with their messages, and the stage's bad case stops on
``spare_c10_06``. The earlier binding of the fix runs at commit
``b830756``.

The floorplan check now gives the utilization of a final slice DEF as a
figure (``--final``), as it did for the 137.5 MHz grade, because repairs
after placement are not held to the placer's density. The placed slice
is held to it by ``make checks`` (0.658 against 0.68), and the final 125
MHz slice with spares, at 0.686 without its spares, passes ``make
checks-spares``. Without ``--final`` the check still refuses that DEF.

Sign-off
========

The whole runs of the five tops ran one at a time, each with
``--record`` and ``-j 6``, with the release's own checks beside it as
``make signoff`` runs them.
The first run of ``bdu`` passed 29 items and failed ``levels``:
``fail bdu_slice: build/signoff/bdu_slice/report.json says PASS, but
changed since: rtl/bdu_detbuf.sv``. A slice is tested by the top's bench,
so its run reads the hub's RTL, and the slices' runs of the earlier
layouts no longer matched it. All three slices were therefore run again
on their unchanged layouts, with the figures of their earlier runs, and
the tops after them. The following table gives the runs that stand, on
the layouts of commit ``8ab1318``.

======================  =============  ======  =========  =========  =========  =======  ===============
level                   verdict        passed  setup      hold       power      IR drop  cell area (um2)
======================  =============  ======  =========  =========  =========  =======  ===============
``bdu_slice``           SIGNOFF PASS   29      +0.027 ns  +0.075 ns  63.20 mW   0.053%   672,763
``bdu_slice_spares``    SIGNOFF PASS   30      +0.030 ns  +0.075 ns  63.21 mW   0.053%   683,775
``bdu``                 SIGNOFF PASS   30      +0.195 ns  +0.065 ns  258.47 mW  0.082%   121,626
``bdu_eco``             SIGNOFF PASS   31      +0.195 ns  +0.065 ns  258.47 mW  0.082%   121,688
``bdu_spares``          SIGNOFF PASS   31      +0.194 ns  +0.065 ns  258.51 mW  0.082%   123,931
``bdu_metal_eco``       SIGNOFF PASS   31      +0.194 ns  +0.065 ns  258.51 mW  0.082%   123,931
``bdu_slice_fast``      SIGNOFF PASS   30      +0.055 ns  +0.081 ns  70.18 mW   0.047%   697,287
``bdu_fast``            SIGNOFF PASS   31      +0.168 ns  +0.091 ns  286.92 mW  0.078%   125,281
======================  =============  ======  =========  =========  =========  =======  ===============

The frozen checks count 9 cells added, 1 removed and 39 nets rerouted for
the 1.1 ECO (goals 12, 1 and 50), 168 cells added and 57 nets rerouted
for the 1.2 hub (no start cell moved, goal 72), and no cell changed and
20 nets rerouted for the 1.3 fix (goal 20). The 1.3 masks that differ
from release 1.2 are Metal1, Metal2, Metal3, Via1 and Via2. With only
complete clusters counted, 1,906 hub cells lie beyond 150 um of one
after the fix (391.81 um at worst); these are figures, not a target.

Beside each top ran its release's own checks, hand-offs and bad cases
as ``make signoff`` and ``make signoff-fast`` run them, and beside the
137.5 MHz slice the grade's own checks, equivalence with its bad case,
probe and reset checks. Those of releases 1.0 and 1.1 and of the grade's
slice passed. Three lists stopped at a failing target:

* 1.2: ``equiv-spares-bad`` asked "not equivalent" of the 1.2 top
  against the release 1.0 RTL and got no answer (``verdict
  INCONCLUSIVE``, ``failing ... u_detbuf.det_data[3]$_DFF_PP0_:data``),
  the outcome that the 1.1 bad case already accepts. It now takes that
  rule.
* 1.3: the hand mutants ``last_ended_ping`` and ``ping_before`` named
  ``calib_last`` and ``calib_prev`` and stopped with an edit error (``error
  2 s``). They now take entries 0 and 1 of the history and are caught
  (``last_ended_ping`` by the hub unit test alone, as before).
* 137.5 MHz top: the hand-off check refuses the top's Liberty views,
  ``MISS bdu_slow.lib: min_period pclk -> pclk is 4.57359 ns, the layout
  has 4.47156 ns (+0.10203)``, and likewise at typical (+0.075) and fast
  (+0.078), against a tolerance of 0.010 ns. The timing model counts
  the recovery checks of a clock's own registers, and the worst ``pclk``
  check of this layout is one: ``u_clkrst.u_apb_reset.chain[1]`` to the
  ``RESET_B`` of ``u_regs.prdata[18]``, slack 15.426 ns, after the
  shift-mode hold repair's buffers on the ``presetn`` path. The check
  (``scripts/view_timing.tcl``) took register data pins alone, worst
  15.528 ns. It now takes the larger of the two and gives 4.57359 ns.

After the whole runs the stopped lists were run again with ``make -k``
on the same layouts. ``equiv-spares-bad`` was refused with "not
equivalent" (exit 1), and ``make checks-spares`` (floorplan rules with
``--final`` on the slice, scan flush, four-state reset, flat timing,
spare checks), the spare lists and pictures and the 1.2 hand-off passed.
All 18 hand mutants of release 1.3 were caught, and the 1.3 hand-off
passed. The grade's hand-off check
(``pclk`` minimum period now equal to the views' within 0.00001 ns), its
bad cases, the comparison with release 1.3 and the 121 bench runs at
7.27, 7.30, 7.40 and 8.0 ns passed. Flat timing of the 1.2 layouts
(``make checks-spares``) gave +0.030 ns of setup and +0.011 ns of hold
in func at the fast corner and +0.007 ns in shift, all passing but thin.

CI (``.ci/run``) passed from a
clean clone of ``8ab1318`` with an empty environment but ``PATH`` in
34 minutes, and its eight GDS equal the working build's (SHA-256
prefixes: slice ``270502f2``, slice with spares ``dc103a7b``, 1.0 top
``858579d1``, 1.1 ``3d49c9ba``, 1.2 ``b2a2bd01``, 1.3 ``fe1c506b``,
grade slice ``987eb1b0``, grade top ``ef8423ca``). An earlier CI run
from a clean clone, with the same bare environment, failed the unit
tests because ``PDK_ROOT`` reached the simulation file lists only from
the caller's environment; the Makefile now exports it.

Hand-off bad cases of release 1.3
=================================

On these layouts the 1.3 fix uses ``spare_c06_06``, ``spare_c06_08``,
``spare_c07_01``, ``spare_c07_03``, ``spare_c07_04``, ``spare_c08_01``,
``spare_c08_05`` and ``spare_c10_06``. The case ``spares_used_freed``
marks free the first spare that the top's spare list marks used (here
``spare_c06_06``). On the working build of commit ``78ab969``, whose
six 125 MHz GDS are bit for bit those above, ``make handoff`` passed
and ``make handoff-check-bad`` refused all 23 hand-off cases, the four
pin-order cases and the missing RTL port list, ``spares_used_freed``
with "MISS bdu/bdu_spares.txt: not the spare list of the final DEF".
``make checks-meco-all`` passed there too (18 hand mutants caught in
3,398 s). The case of commit ``b75443d`` named ``spare_c05_08``, which
this list marks free; applied to the list, it leaves it unchanged (run
with sed alone, not through the target).

Sign-off from clean clones
==========================

``make signoff`` ran from a clean clone of ``e83956c`` with no locked
files beside the checkout (the sign-off's ``lock`` check reads N/A), in
one invocation of make with sign-off 1.6d. It rebuilt the six 125 MHz
GDS bit for bit (prefixes above) in its first 25 minutes. Whole runs,
each with its ``record`` check comparing 20 of 20 figures with the run
table of sign-off: ``bdu_slice`` SIGNOFF PASS (29), ``bdu_slice_spares``
(30), ``bdu`` (30), ``bdu_eco`` (31) and ``bdu_spares`` (31). The own
checks, hand-offs and bad cases of releases 1.0, 1.1 and 1.2 beside them
passed. ``bdu_metal_eco`` (release 1.3) gave SIGNOFF PASS (31,
``record`` 20 of 20), and beside it ``make checks-meco-all`` passed (the
unmutated copy passed and all 18 hand mutants were caught), ``make handoff`` passed and ``make handoff-check-bad`` refused
all 23 hand-off cases (``spares_used_freed`` with "MISS
bdu/bdu_spares.txt: not the spare list of the final DEF"), the four
pin-order cases and the missing RTL port list. make exited 0 after
6 h 13 min. The make process was held (stopped and continued by
signal) for 12 minutes between the slices' line and the 1.0 top's line,
while the grade top's whole run below shared the machine; no input or
command changed.

An earlier clean clone, of ``78ab969``, had stopped beside the 1.3 top
at ``mutants-meco-hand``: the hand mutant script counted the ``lock``
check's N/A as an error, so the unmutated copy read "error" in every
bench run. Since commit ``77a1d81`` the script takes N/A as well as a
pass; a failing lock or design check is still an error.

``make signoff-fast`` ran from a second clean clone of ``78ab969``. It
rebuilt the grade's GDS bit for bit (``987eb1b0``, ``ef8423ca``);
``bdu_slice_fast`` gave SIGNOFF PASS (30, ``record`` 20 of 20) and its
own checks passed. The grade top's whole run was held back then, and its
own list (``handoff-fast``, ``handoff-check-bad-fast``, ``handoff``,
``compare-lef-bad``, ``handoff-compare-fast``, ``bench-periods-fast``)
ran in that clone without it and passed, with 121 bench runs at four
periods. The clone was then brought to ``e83956c``, which changes the
1.3 hand mutant script and records alone; ``make final-slice-fast
final-fast`` rebuilt nothing there, and the grade top's whole run, the
first command of the top's line of ``make signoff-fast``, run alone,
gave SIGNOFF PASS for ``bdu_fast`` (31 checks, ``record`` 20 of 20:
setup +0.168 ns, hold +0.091 ns, 286.9 mW) in 74 minutes. Every part of
``make signoff-fast`` has thus run from a clean clone, in separate
invocations rather than in one.
