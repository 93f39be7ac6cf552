.. ======================================================================
.. slice_signoff.rst : slice timing closure and whole sign-off runs
.. ======================================================================

======================================
Run record: slice closure and sign-off
======================================

The slice's first routed layout after the feed-through constraint was
corrected missed sign-off setup by 0.698 ns at slow (``u_detect.update``
to ``u_detect.hold_offset[18]``), a feed-through by 0.072 ns, two slew and
capacitance limits, and kept only +0.023 ns of ``rst_n`` removal in shift.
The causes and fixes were:

1. The detector's crossing decision, weighted update, saturating sums and
   25-bit offset shared one cycle (about 40 cells). A pipeline stage at the
   existing hold register now splits them. The state write still comes 9
   cycles after the read, so the walk's timing is unchanged. The unit
   tests, the bench (12 runs) and a side-by-side simulation of the old and
   new detector on three seeds agreed on every state write and record.
2. Timing-driven placement left the feed-through port buffers mid-slice,
   where a ``buf_1`` drove 0.114 pF to the east pin, and hold repair padded
   the feed-throughs with 0.46 ns delay cells because the flow's timer
   charged the reference register's clock spread on a port-to-port hold.
   Each of the 133 bits is now a held chain along band 1 (``buf_8`` at the
   west edge, ``buf_16`` in the middle, ``buf_4`` at the east edge).
3. Sign-off's extraction read 1.3 to 1.8 times the global-route estimate's
   load and 0.34 to 0.64 ns less setup slack. Repair now aims at 0.4 ns
   setup margin and keeps 30% under the load and slew limits, and a last
   design repair follows the timing repair on the global routes.
4. Twenty-seven inputs of the power macro are driven from band 2 across two
   macros; each gets a buffer beside its pin.
5. Repair now lifts the functional hold exception on ``rst_n``, so its
   removal at the synchronizer is repaired in shift (+0.422 ns).
6. The first whole run found one DRC marker (NW.b1, a fill cell at the
   west corner of sum bank 1). Fill is kept off that row end.

The table gives sign-off's figures before and after (slow unless marked).

===============================  ==========  ==========
figure                           before      after
===============================  ==========  ==========
setup WNS                        -0.698      +0.115
feed-through setup               -0.072      +0.183
hold WNS (fast)                  +0.023      +0.090
slew / capacitance pins over     3 / 5       0 / 0
===============================  ==========  ==========

The whole sign-off run on the final layout (``signoff run
signoff/bdu_slice.toml``, main DRC rules as at a release) then passed
every check that it judges except three, whose lines are:

.. code-block:: text

   OPEN  structure  5 of 6: constant_output bc_out_valid[3] not listed under [[allow]]
   OPEN  mutants    1 of 2: 83.333 % (at least 85), 25 of 30 caught
   OPEN  record     0 of 1: runs/signoff.csv has no row for bdu_slice

Its main figures: setup +0.115 ns, hold +0.090 ns, clock skew 0.208 ns,
clock latency 1.62 ns, 44,261 placed cells at 79.2% of the core, no
router violation, power 62.9 mW on the workload, static IR drop 0.044%
fed over the TopMetal1 supply pins, coverage 100% of lines and 99.1% of
branches. The tied top bit of the valid vector is now listed with its
reason. The mutant survivors are listed in ``signoff/pending``.

Not run: the kit's extra DRC rules and density rules. The worst register
path (``u_ctrl.stage_keep[5]`` through the lane products) keeps 0.115 ns
and moves by about 0.25 ns from one placement to the next.

After that run the project's floorplan check found no keep-out on the
SRAMs' west edges and chain 0 leaving the reset synchronizer's first stage
for another register. The macros now carry hard 2 um edge halos and the
stitch keeps each synchronizer's stages together; the check passes. The
new placement reads -0.179 ns at slow on six endpoints
(``u_window.read_q[50]`` to ``u_power.square_p[29]``) and one pin at
304.7 fF against 300 fF in sign-off's slack and electrical checks (flow:
+0.065 ns). A whole run was not made on this layout; both items are open.

The routed ECO of the slice run record cleared both items. The whole
sign-off run on the ECO layout (``signoff run signoff/bdu_slice.toml
--record``) passed every check but the record, which failed only because
its pending row had nothing left under it. The row was removed, and the
whole run was made again without the record option (its result is in the
run table of the README).

==================================  ===================  =====================
figure                              whole run, halos     whole run, ECO
                                    (flow, slack only)
==================================  ===================  =====================
setup WNS, slow                     -0.179               +0.114
hold WNS, fast                      +0.076               +0.089
capacitance pins over               1                    0
DRC markers, LVS faults             not run              0, 0
mutants, all / control              83.3% / 95%          90% / 100%
coverage, lines / branches          not run              100% / 99.03%
power (workload, typical)           not run              62.9 mW
static IR drop                      not run              0.050% (VSS)
==================================  ===================  =====================

The worst register path is ``u_ctrl.stage_keep[5]`` to
``u_lanes.prod_ad[60]`` at +0.114 ns. The clock tree has 4,444 clock pins
with 0.217 ns of skew, 1.62 ns of latency and 65 ps of slew at typical,
43,607 cells are placed at 78.9% of the core, and the router's checker
finds no violation. The gate-level simulation passed all 24 items and the
equivalence check all 6. Not run: the kit's extra DRC rules and density
rules. The three mutants that survive (a ping of 32,769 samples, the reset
synchronizer's first stage, the position field of a record that is not
found) are given in the run record of mutants and coverage.
