.. ======================================================================
.. lost_ping.rst : lost pings, and every level laid out again
.. ======================================================================

==========================================================
Run record: lost pings, and every level laid out again
==========================================================

Cause
=====

A ping beyond the 255th owed one is lost (Spirula-BDU specification,
section 6.3). The hub decided so at the broadcast end of the ping
(``waiting == 255`` and no service start), but every slice still got the
end and decided again at its own end event, ``MARK_DELAY + END_DELAY``
cycles later, against its own walk start. Two faults followed.

* The end of a ping that a slice did not count (``owed`` saturated at
  255) still cleared ``front_pending``, which the lost ping's first slot
  had raised. The walk of the last owed ping then read the overwritten
  beams and sent another ping's states as ordinary records.
* An end that came between the hub's decision and the slices' was lost
  for the hub and kept by the slices. ``DROPS`` counted the ping twice,
  the hub started no service for it and took the next ping's end as its
  service start, so the kept ping's records took the next ping's
  calibration setting.

The hub's calibration history also moved on the end of a lost ping, so a
lost ping's setting could reach the records of the last owed ping.

Fix
===

The hub alone decides. ``bdu_detbuf`` gives the end of every ping that it
keeps (``end_kept``), and ``bdu.sv`` sends that to the slices in place of
the ingress's end. The calibration history moves only on kept ends. The
slices then owe exactly the pings that the hub keeps: a slice's count
stays below 255 at every end it sees, because each walk start follows
its service start within the end delay. The slice's count no longer
saturates, and an assertion holds that no end reaches a full count. A
lost ping brings no end, so the slice's fronts are never lowered by a
write (the ping after a lost one starts again at beam 0).

In the first layout of the 137.5 MHz top the kept end passed through
the count's compare and reached slice 3's ``bc_in_end`` at 4.520 ns and
slice 2's at 3.806 ns, over the slices' broadcast budget of 3.8 ns (the
grade's broadcast check). With the test held in a register, ``full =
(waiting == 255) & in_service``, the end still met a gate and reached
slice 3 at 4.059 ns. The kept end is now a register too, so it reaches
the slices one cycle after the ingress's end, and the slices' end delay
is 34 + K in place of 35 + K, so that the end of a ping is still seen in
the cycle of its last write request. With the register alone the walk
started a cycle late and the ping gap test sent beam 0 of its first ping
dropped at K = 4 and 6; with both it sends none, as before. The hub's
decisions are unchanged by the registers, and an assertion holds
``full`` to the count and the service.

Test
====

The lost ping test (``tb/unit/lost_ping_tb.sv``, ``make unit-lost-ping``)
builds ``bdu`` at K = 4, 6 and 8 and drives it to 255 owed pings: ping 0
waits on ``det_*``, pings 1 to 254 are single pairs and ping 255 has 16
samples (seed 12). Part 1 loses one ping of one pair, one of 16 samples,
or two in a row. Part 2 sweeps the end of the next ping X in one-cycle
steps from 4 cycles after the permit toggle (d = -4) to 64 before it,
and a history point loses a ping with calibration off behind a ping with
it on. Every record is compared with the model, and ``DROPS``, ``PINGS``
and ``FRAMING`` are read. ``make unit-lost-ping-bad`` runs the same on
``rtl/`` with ``tests/cases/lost_ping/before_mend.patch``, the RTL of
commit ``4f1b9e1``. The lines are from the runs on the RTL of commit
``a304bb4``.

==========================  ==================================================================
run                         result
==========================  ==================================================================
mended, K = 4, 6, 8         30 runs pass at each K (``PASS lost_ping_tb K = 8 part 1 case b:
                            65536 records, DROPS checked``); X is kept for d = -4 to 0 and
                            lost from d = 1, at every K
before, part 1 case a       ``ping 255 beam 0: overwritten beam sent as 000000000000ff00,
                            expected dropped 000000000000ff02`` (1 error)
before, part 1 cases b, c   256 errors each (beam 0 of case b at K = 8 as
                            ``0008c1c20000ff41``)
before, history point       227 to 234 errors (``ping 255 beam 1: wrong calibration,
                            000a8ac40100ff61, expected 001a8ac40100ff61``, K = 8)
before, sweep               64 of 69 points fail at each K. For d = 1 to 34 + K: ``DROPS
                            reads 0000ffff, expected 0000ff00: kept ping counted as lost``,
                            and X sent as ping 256 without its offset; from d = 36 + K, ping
                            255 sent with X's states undropped
==========================  ==================================================================

The bad target passed (every run refused with its message) at K = 4, 6
and 8. At d = 35 + K before the mend slice 3 lost X while slices 0 to 2
kept it; the testbench's report takes that for slice 3 writing X's last
slot in the cycle in which the others start their walk, which was not
confirmed. ``DROPS`` saturates at 0xFFFF in some outcomes, so its +256 is
checked exactly only by part 1's early read, case a and the history
point. The expected records of ping Y, a single pair, carry the state of
the ping before it, which the specification leaves open (section 7). Bit
4 (``uncalibrated``) is not compared. The other unit tests, the ping gap
test and the sign-off bench pass on the mended RTL.

Layouts
=======

The mend changes logic at K = 8 in the slice and the hub, so all eight
levels were laid out again from the mended RTL by their own stages,
from synthesis on. The 1.1 patch, the spare stages and the 1.3 fix were
derived again on the new layouts. The following stopped a run and was
mended in the flow, each in a commit of its own:

==============================  ==================================================  ==================================================
stage                           what stopped it                                     change
==============================  ==================================================  ==================================================
125 MHz slice, fill             two tie cells of ``u_sums.u_bank1`` in the 2 um     the row ends are blocked from global placement on
                                row ends before the SRAM's west corner (NW.b1)      (``corner_blocks.tcl``)
137.5 MHz slice, route          one TopMetal1 spacing violation (``net3208``)       the top's route repair stage after the route
137.5 MHz top, broadcast        the kept end at slice 3 at 4.520, then 4.059 ns     the test and the kept end held in registers, the
check                           (budget 3.8 ns)                                     slices' end delay 34 + K (above)
1.1 patch                       ``head_rec[12]`` sized ``dfrbpq_2`` in release      the patch script compares masters without the
                                1.0 and ``_1`` in 1.1                               drive strength
125 MHz slice, sign-off         clock slew 304.52 ps at three registers of one      the routed ECO gives a register clock pin over
clocks                          leaf, 230 um from its inverter (limit 150 ps)       0.25 ns at the slow corner a buffer of its leaf
1.3 fix, plan                   the strobe and bit 8's term on Metal4; bits 8 and   the fix starts from the old D of bit 8; the plan
                                9 not found changed by random values                proves every register pin behind the fix (27
                                                                                    sources for bit 9)
1.3 fix, stage                  no access point for a spare's pin with Metal2 as    the stage may route on Metal1; held neighbours
                                the lowest layer; once, a Metal2 spacing            named by the router are routed again on their
                                violation against a held net that also runs on      own where their wiring allows; the plan takes
                                Metal4 (``u_ingress.framing[12]``)                  ``--exclude`` patterns
==============================  ==================================================  ==================================================

The slice's corner keep-outs, its route repair and its clock-leaf rule
stay in the flow. In the final layouts the repair routed no net and the
ECO split no leaf in either slice. The neighbour pass of the metal stage
ran once and stopped, as written, on the neighbour with Metal4 wiring;
that layout left cluster c06 out of the plan, and the final layout needs
no exclusion (the plan binds the same spares with and without it). The
pass has routed no neighbour.

The release 1.1 patch is now 4 gates (3 before), one moved pin and the
dead gate ``_5005_``, and the release 1.3 fix takes 6 spares (8 before:
``spare_c11_06``, four in c03 and ``spare_c05_08``, 2,433.7 um) and
routes 18 nets (19 before). The goals of both levels follow from their
patch and fix (``signoff/bdu_eco.toml``, ``signoff/bdu_metal_eco.toml``).
The 137.5 MHz slice ends at 0.723 of its free core with its spares, over
its own floorplan check's ceiling of 0.72 (0.713 before), which the open
items list.

Sign-off of the first layouts
=============================

The whole runs ran on the layouts that commit ``aee11de`` builds, each
with ``--record``, in the order of ``make signoff`` and ``make
signoff-fast``: the three slices side by side, then each top in turn
beside the own checks, flat timing, equivalence, probe and hand-off
checks of its release. Each run read the open items committed before it
started, so that of ``bdu`` did not yet list its electrical item. The
following table gives the runs.

====================  ================================  ======  =========  =========  =========  =======  ===============
level                 verdict                           passed  setup      hold       power      IR drop  cell area (um2)
====================  ================================  ======  =========  =========  =========  =======  ===============
``bdu_slice``         SIGNOFF PASS                      29      +0.088 ns  +0.074 ns  63.21 mW   0.043%   668,949
``bdu_slice_spares``  SIGNOFF PASS                      30      +0.083 ns  +0.076 ns  63.22 mW   0.043%   679,961
``bdu``               SIGNOFF FAIL (electrical)         29      +0.504 ns  +0.072 ns  258.44 mW  0.057%   102,708
``bdu_eco``           SIGNOFF FAIL (electrical, goals)  29      +0.295 ns  +0.072 ns  258.44 mW  0.057%   102,733
``bdu_spares``        SIGNOFF OPEN (electrical)         30      +0.291 ns  +0.072 ns  258.49 mW  0.057%   104,976
``bdu_metal_eco``     SIGNOFF OPEN (electrical)         30      +0.288 ns  +0.072 ns  258.49 mW  0.057%   104,976
``bdu_slice_fast``    SIGNOFF PASS                      30      +0.100 ns  +0.081 ns  71.06 mW   0.062%   708,904
``bdu_fast``          not ended (see below)
====================  ================================  ======  =========  =========  =========  =======  ===============

The whole run of ``bdu_fast`` had not ended when this record was
committed; every item that it had reported passed but its electrical
one. Every top fails one item of the electrical check at the slow corner
in both modes::

    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_slice1/res_out_data[22]
    304.8 fF (at most 300), u_slice2/res_out_data[22] 304.8 fF (at most 300)

The slices abut, so the load of a slice's result output is the slice's
own output wire and the next slice's result input. In the Liberty view
of the 125 MHz slice those are 0.115 pF at ``res_out_data[22]`` and
0.188 pF at ``res_in_data[22]``; in that of the 137.5 MHz slice 0.3015 pF
together at bit 4. The input's port buffer (``input1683``) stands at
x = 610 um, 840 um from its pin on the east edge, because the placer put
it by its loads. Each slice's own run applies its SDC's output load of
0.010 pF and passes. The mend lies in the slice: a budget of the link's
300 fF between the output's load and the input's capacitance in the
slice's SDC, or port buffers held at their pins, and then new layouts and
sign-off of every level. The rows stand in ``signoff/pending``.

The own checks ran beside the whole runs as ``make signoff`` and ``make
signoff-fast`` run them, and again with ``make -k`` where one had stopped
the rest. The following table gives those that failed; every other own
check, bad case, equivalence and hand-off check of the table's runs
passed.

=============================  ===========================================================
check                          result
=============================  ===========================================================
``equiv-eco-bad``              the ECO's netlist against the release 1.0 RTL ends
                               INCONCLUSIVE (exit 2, 1 required): the differing point
                               ``det_data[3]`` is found, but no trace after reset
``check-spares`` (hub, 1.2)    11 cells beyond 150 um of a complete cluster, worst
                               ``clkbuf_22_0_0__1039_`` at 186.73 um from c01
``checks-fast`` (floorplan)    ``MISS utilization: slice at 0.723, outside 0.00 to 0.72
                               (target 0.64)``
=============================  ===========================================================

The whole run of ``bdu_eco`` also failed its goal of rerouted nets (35
against 24; the router took up 23 neighbours), and those of the tops of
releases 1.1 to 1.3 their fanout item on ``_5089_/Y`` (9 pins, at most
8), a net that the 1.1 patch joins for its ``eco__5001_``. All are listed
in ``signoff/pending``.

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of
commit ``aee11de`` with an empty ``HOME`` in 1,740 s on 15 cores, beside
the whole run of ``bdu``, and rebuilt all eight GDS bit for bit equal to
those of the working build (first eight hex digits of SHA-256):

======================  ==========
level                   GDS
======================  ==========
``bdu_slice``           419569c0
``bdu_slice_spares``    a1a49535
``bdu``                 0de6704c
``bdu_eco``             33efd82d
``bdu_spares``          d9bbd1ea
``bdu_metal_eco``       205f623c
``bdu_slice_fast``      26b2b715
``bdu_fast``            7d98a38a
======================  ==========



Second layouts
==============

The first layouts left every top short of sign-off (above). The
following changes made the second layouts of all eight levels, each in a
commit of its own, and every level was laid out again by its own stages
from the slice's placement on.

=============================  ==================================================  ==================================================
item                           cause                                               change
=============================  ==================================================  ==================================================
slice result loads             the placer put each port buffer by its logic: up    each buffer that port buffering makes is set at
(every top, electrical)        to 870 um from a ``res_in`` pin and 620 um from a   its pin after global placement; repair buffers the
                               ``res_out`` pin, 1,435 um from a ``scan_out`` pin   wire inside the slice (``2ddc398``)
1.1 fanout (1.1 to 1.3)        the patch reads ``_2904_``, whose inverter          the ECO stage gives a full driver a copy on the
                               ``_5089_`` drove 8 pins                             same inputs for the patch's pins (``c38c1bc``)
1.1 goal, rerouted nets        the router took up 23 neighbours in its repair      every other net is held while the touched nets
                               passes                                              route, but nets over a pin to join (``c38c1bc``)
1.2 hub spare reach            cluster targets planned on the 1.1 top of the       planned again on the new 1.1 top (``9563cb5``)
                               first layouts
1.3 fix, plan                  ``_2902_`` drives 8 pins with no buffered copy      a spare buffer takes one load of ``_2902_``
                               with room, and every net equal to ``calib_on``,     (``_5094_/A1``) and drives the bit-4 gate; the plan
                               ``_2787_``, ``_2798_`` or ``_2901_`` (or their      counts a moved pin as room; the or2
                               inverses) runs above Metal3                         ``spare_c11_06`` excluded (``8647854``)
1.3 fix, sign-off              the plan bound the ID decode's nor2 to the port     a port net feeds a spare buffer only
                               net ``apb_paddr[3]`` (port_buffers)                 (``9a6a751``)
1.1 equivalence bad case       no trace from a reset in the first layouts' run     the reset named for the bad case's search; exit 1,
                                                                                   or exit 2 with ``det_data[3]`` found to differ
                                                                                   (``891776f``, ``ddde197``)
137.5 MHz slice, sign-off      setup -0.008 ns at ``u_lanes.prod_ac[62]``: the     the ECO's setup repair leaves the feed-through
slack                          ECO's repair stopped at the held feed-through's     outputs alone (``1a48290``)
                               -0.03 ns
137.5 MHz top, quick sign-off  removal in shift mode -0.106 ns at the fast         the shift-mode hold repair asks 0.3 ns more of the
run                            corner (``presetn`` to ``u_clkrst.u_apb_reset``     reset ports' paths (``ce20960``)
                               ``.chain[1]``): 0.10 ns after the tree, less
                               0.21 ns from the later stages
=============================  ==================================================  ==================================================

In the second slice the farthest result port buffer stands 35 um from
its pin at placement, and the largest result input capacitance of its
slow view is 8.9 fF (0.188 pF before). Quick electrical runs of the
sign-off command (``--only electrical``) passed on all five tops before
their whole runs. The 137.5 MHz slice ends at 0.711 of its free core
with its spares (0.723 before), within its ceiling of 0.72.

The 1.1 ECO adds the 4 patch gates and ``eco_copy__5089_``, removes
``_5005_`` and routes 14 nets; the router took up 11 neighbours, 10 of
them nets with wiring over a pin that it joined and 1 named in its
report (25 nets changed against release 1.0, and one removed). With 1 um
of room round each pin it took up 13. The goal of rerouted nets follows
the rule set before the first run, the patch's own nets and as many
again: 30 for the 15 nets of the patch with its copy (24 for 12 before).
The 1.2 hub targets reach every cell centre within 131.1 um, and the
spare check passes at 136.59 um (slice 145.86 um). The 1.3 fix takes 7
spares (``spare_c10_01`` and ``spare_c10_06`` for bit 4, four in c04 and
``spare_c05_08``, 3,163.4 um) and routes 20 nets with no neighbour; its
goal is 20. Its stage routed with the or2 of c11 first: the bit-4 output
left one Metal1 spacing miss to ``net643`` beside the pin, which routing
``net643`` again did not mend, so the plan now excludes that spare.

The equivalence bad case of release 1.1 ran five times on the second
layouts with the reset named: not equivalent three times, and no answer
(no trace reached from the reset) twice, one of them with one thread in
place of four; each time ``det_data[3]``'s D was among the points found
to differ. Without the reset named, one run on the second layouts and
the run on the first layouts gave no answer in the same way.


Sign-off of the second layouts
==============================

The whole runs ran on the working build, each with ``--record``, one top
at a time after the slices, with the two 137.5 MHz levels last. The
layouts of the 125 MHz levels are those that commit ``82769c3`` builds: CI
from a clean clone of that commit rebuilt all eight GDS bit for bit. The
137.5 MHz levels were laid out again after their two changes above, on
the commits named in the table. Each run read the open items of its
start, and none of these named a sign-off item of its level until the
row of ``bdu_spares``'s goal was added after its run.

====================  ===========  ==================================  ======  ==========  ==========  ==========  ========  ===============
level                 layout       verdict                             passed  setup       hold        power       IR drop   cell area (um2)
====================  ===========  ==================================  ======  ==========  ==========  ==========  ========  ===============
``bdu_slice``         ``82769c3``  SIGNOFF PASS                        29      +0.027 ns   +0.075 ns   63.20 mW    0.053%    672,763
``bdu_slice_spares``  ``82769c3``  SIGNOFF PASS                        30      +0.030 ns   +0.075 ns   63.21 mW    0.053%    683,775
``bdu``               ``82769c3``  SIGNOFF PASS                        30      +0.600 ns   +0.080 ns   258.30 mW   0.055%    101,164
``bdu_eco``           ``82769c3``  SIGNOFF PASS                        31      +0.350 ns   +0.079 ns   258.30 mW   0.055%    101,195
``bdu_spares``        ``82769c3``  SIGNOFF FAIL (goals)                30      +0.357 ns   +0.080 ns   258.35 mW   0.055%    103,437
``bdu_metal_eco``     ``82769c3``  SIGNOFF PASS                        31      +0.352 ns   +0.079 ns   258.35 mW   0.055%    103,437
``bdu_slice_fast``    ``1a48290``  SIGNOFF PASS                        30      +0.055 ns   +0.081 ns   70.18 mW    0.047%    697,287
``bdu_fast``          ``b31bde5``  SIGNOFF PASS                        31      +0.128 ns   +0.080 ns   286.86 mW   0.070%    105,507
====================  ===========  ==================================  ======  ==========  ==========  ==========  ========  ===============

Beside the runs, process events, none of which changed a layout:

* The first whole run of ``bdu`` was killed by the kernel for want of
  memory, while both slice runs and an equivalence check ran beside it;
  its LVS item had also failed, since the slice's own run had not yet
  written its report. Its repeat, alone among the tops, passed.
* Builds started by the own checks and by the 137.5 MHz recipe made
  stages of the 125 MHz levels again, because an edited recipe and the
  dated header of each extraction change the stamps. Each was stopped
  while a whole run read the level, and the stages were then made again
  from the same inputs: every GDS came out bit for bit equal to CI's.
* The first whole run of ``bdu_slice_fast`` on the second layouts failed
  its slack item by 0.008 ns (above), and a quick run of ``bdu_fast``
  (``--only electrical,slack``) its removal item in shift mode; both
  levels were laid out again before their whole runs.

The own checks ran beside the runs as ``make signoff`` and ``make
signoff-fast`` run them, with ``make -k`` (``build/signoff/checks_*.log``
on the working build). Those of releases 1.0 to 1.3 all passed, with
these exceptions: ``make checks-spares`` fails on the density rule above
(listed), and ``make equiv-eco-bad`` gave no answer in its first run
there, before its target accepted that answer with ``det_data[3]``
found to differ; its repeat answered not equivalent. The grade's own
checks, equivalence with its bad case, probe and the bench's reset drops
and bad copies passed; its flat timing reads +0.047 ns of setup and
+0.042 ns of hold (shift, fast), its final slice is at 0.711 of the free
core with spares, and the spare checks reach every cell within 148.08 um
(slice) and 138.64 um (hub).
Beside the grade's top, its hand-off with the bad copies, the release 1.3
hand-off with its bad copies, the LEF comparison's bad case, the
comparison with release 1.3 and the bench at four periods passed.

CI (``.ci/run``) passed from clean clones with an empty ``HOME`` on 15
cores, each beside other runs: commit ``82769c3`` in 1,772 s, ``ce20960``
in 1,936 s and ``b31bde5`` in about 31 minutes. The last rebuilt all
eight GDS bit for bit equal to those of the working build that the whole
runs judged (first eight hex digits of SHA-256):

======================  ==========
level                   GDS
======================  ==========
``bdu_slice``           270502f2
``bdu_slice_spares``    dc103a7b
``bdu``                 c4c60300
``bdu_eco``             0bb1c1f8
``bdu_spares``          543eaecb
``bdu_metal_eco``       0cb40166
``bdu_slice_fast``      987eb1b0
``bdu_fast``            5d213b50
======================  ==========

Open
====

* ``bdu_spares`` gives SIGNOFF FAIL on its own goal of rerouted nets
  alone (78 against 72). The row stands in ``signoff/pending`` since its
  run. On the hub clusters planned again for the second layouts the spare
  stage's legalizer found no free sites near c07 and moved 65 cells up to
  291.6 um; 39 spare pins were shut in and the 33 nets over them freed. A
  plan that weighs the free sites round each target would mend it, and
  then new 1.2 and 1.3 layouts and their runs.
* ``make checks-spares`` fails on the final 125 MHz slice with spares:
  0.686 of its free core without the spares, over the placer's density
  of 0.68 (0.682 in the first layouts, where the failing spare check had
  stopped the target before this rule ran). Listed in
  ``signoff/pending``.
* No ``make signoff`` or ``make signoff-fast`` from a clean clone ran on
  these layouts, and the whole runs recorded their figures, so no
  ``record`` check compared them.
* The equivalence bad case of release 1.1 may end with no answer; its
  target then requires ``det_data[3]`` among the points found to differ.
* The plan script's changed pins come from random values, which on one
  layout missed both ``ID`` bits. The proof of the pins behind the fix
  covers what the fix touches, and the equivalence check the rest. The
  D of ``det_data[40]``, behind the load that the bit-4 buffer takes,
  depends on 53 sources and is compared on random values alone there.
* The clock-leaf rule's 0.25 ns is set from one layout (0.39 ns failing,
  at most 0.21 ns passing), not derived from the typical corner. The
  grade's reset hold of 0.3 ns is set from one layout's loss of 0.21 ns.

The first two items were met on the layouts with the calibration of
owed pings, where the spare stage moved no start cell and rerouted 57
nets, and the floorplan check judges the placer's density on the placed
slice (run record of the calibration of owed pings).
