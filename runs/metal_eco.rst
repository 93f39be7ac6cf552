.. ======================================================================
.. metal_eco.rst : release 1.3 metal-only fix of the hub
.. ======================================================================

==========================================
Run record: release 1.3 metal-only fix
==========================================

Plan
====

Release 1.3 makes record bit 4 ``uncalibrated`` and ``ID`` version 2 from
the spares of the release 1.2 hub, in the metal layers alone. The plan is
in the Spirula-BDU top-level physical design, section 14. The fix is
written against the netlist of the final release 1.2 top
(``flow/bdu_metal_eco/fix.txt``) and bound to spares by
``scripts/metal_eco_plan.py``, which finds the changed register inputs
by simulating that netlist with the synthesized 1.3 RTL and compares
them again, each over all values of its support, once the fix is
applied. Three inputs change: ``u_detbuf.det_data[4]$_DFF_PP0_/D``,
``u_regs.prdata[8]$_DFF_PP0_/D`` and ``u_regs.prdata[9]$_DFF_PP0_/D``,
with supports of 5, 24 and 24 registers and ports. No spare flop is
needed.

The stage ran before the goals of the level were written, and the goals
were set again after the first whole run (below). Both times the stage's
rerouted nets had been seen.

Forms of the fix
================

The following table gives the forms of the fix in the order they were
tried. Each was compared by the plan script before it was routed.

===  ==========================================  ======  =====  ====================================
run  form                                        spares  nets   outcome
===  ==========================================  ======  =====  ====================================
1    bit 8 and bit 9 from ``_1178_``             4       \-     not routed: ``_1178_``, ``_2029_``
     (``paddr[2] | paddr[3]``) and a mux on                     and ``_2079_`` run on Metal4 or
     ``_2079_``, the old D of prdata[9]                         Metal5, so rerouting them would
                                                                change those masks; the plan script
                                                                now refuses such a net

2    index from the port ``apb_paddr[2]`` and    6       17     stage clean; the first whole run
     ``net2013``, bit 9 through input B1 of                     failed ``electrical``: the port met
     ``_4267_``, completion from ``net1162``                    logic without a buffer
                                                                (``port_buffers``) and rebuffer1162
                                                                drove 9 loads (limit 8)

3    ``apb_paddr[2]`` through a spare buffer,    8       19     stage clean, whole run SIGNOFF PASS
     completion from its inverse ``_2035_``;
     the plan script keeps every joined net
     within 8 loads
===  ==========================================  ======  =====  ====================================

The first stage of form 2 reported 38,860 cut shorts after a clean
routing pass, each naming a single held net: the held special copy of
its vias lay on the net's own wire. The stage now detaches each held
net's wire while its copy is held and attaches it again afterwards; the
router then reported no violation. The release 1.2 spare stage holds its
wiring the same way, without the detach, so its held pass kept both
copies as well; its clean count comes from its second pass, in which
every wire is free.

Stage
=====

``flow/bdu_metal_eco/metal_eco.tcl`` checks the master of the 18 cells
that the fix joins or whose nets it joins, connects 26 pins, destroys
the wires of the 19 touched nets and routes them on Metal2 and Metal3
with the other 6,107 nets held. It finished in seconds:

.. code-block:: text

   meco: 18 cells of the expected masters
   meco: 26 pins connected, 19 nets to route
   meco: 6107 nets held
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1504 um (Metal2 865 um, Metal3 638 um), 140 vias (54 Via1, 86 Via2)
   meco: 27626 cells kept in place, 19 nets routed again

A comparison of the start DEF with the final DEF found exactly the 19
touched nets changed and every other net's wiring equal.
``make check-meco-stage-bad`` gives the stage a bound fix that claims
``spare_c05_06`` is an AND gate, and the stage stops:

.. code-block:: text

   meco: spare_c05_06 (index_nonzero) is sg13g2_or2_1, not sg13g2_and2_1

Sign-off
========

The whole run of ``bdu_metal_eco`` on the layout and files of commit
``88a9fe3`` passed, recorded with ``--record`` in commit ``9eafd27``:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 2143 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bdu_metal_eco: 31 passed; not applicable: rebuilt, faults, record

The following table gives its figures beside those of release 1.2.

==========================  ================  ================
figure                      release 1.3       release 1.2
==========================  ================  ================
setup, slow, func           +0.357 ns         +0.357 ns
hold, worst (fast)          +0.072 ns         +0.072 ns
power at the workload       257.33 mW         257.33 mW
IR drop                     0.067%            0.067%
cells added, removed        0, 0              168, 0
cells moved, resized        0, 0              0, \-
nets rerouted               19 (goal 19)      63 (goal 72)
wire length                 351,198 um        349,980 um
mutants, all and control    86.7%, 90%        86.7%, 90%
==========================  ================  ================

At the three changed inputs the setup slack is 4.45, 7.36 and 6.44 ns
at slow (4.86, 7.77 and 7.10 ns in release 1.2) and hold is 0.307, 0.143
and 0.181 ns at fast (0.222, 0.161 and 0.299 ns).

Own checks
==========

On the 1.3 layout with the 1.2 slices, ``make checks-meco-all`` ran the
following, and every check passed.

==============================  ===============================================================
check                           result
==============================  ===============================================================
equivalence, 1.3 RTL            EQUIVALENT; against the 1.1 RTL NOT-EQUIVALENT at
                                ``apb_prdata[8]``, as required
scan flush                      SCAN FLUSH PASS, 8 chains of 2,331 to 2,354 flops through
                                the hub and the four slices
four-state reset                FOUR STATE PASS, ``ID`` read 0x53420208 at gate level
flat timing                     setup +0.078 ns (func, slow), hold +0.073 ns (func and
                                shift, fast)
floorplan rules                 PASS, 0 misses
spare check, 8 used             SPARE CHECK PASS: 10 of 12 clusters complete, 124 spares left,
                                306 of 5,167 hub cells beyond 150 um of a complete cluster,
                                the farthest 257.6 um (figures, not a target)
plan and stage bad cases        a wrong polarity, a master that no spare has and a net on
                                Metal4 refused; a wrong master stops the stage
hand mutants                    18 mutants, all caught (run record of the hand mutants of
                                release 1.3). The whole run's mutant draw (55 mutants)
                                placed none in the changed lines
==============================  ===============================================================

Mask list
=========

``scripts/mask_list.py`` compared the merged GDS of release 1.3 with
that of release 1.2 layer by layer in 15 s. 401 of 402 cells were equal
and were not flattened; the top cell was compared flat inside the area
of its differences.

.. code-block:: text

   mask       class     xor_um2  polygons  bbox_um                              layers
   Metal1     metal      9.5713         9  (78.860,493.815;249.725,1049.750)    8/0 drawing, 8/22 filler
   Metal2     metal    676.2288       199  (5.655,480.250;250.185,1076.215)     10/0 drawing, 10/22 filler
   Metal3     metal    424.7319       107  (5.250,481.220;250.225,1075.330)     30/0 drawing, 30/22 filler
   Via1       cut        0.8371        23  (79.585,482.905;250.175,1075.715)    19/0 drawing
   Via2       cut        3.3934        94  (5.665,481.225;250.175,1074.875)     29/0 drawing
   masks that differ: Metal1 Metal2 Metal3 Via1 Via2

No layer below Metal1 differs, and the list equals the layers of the
plan. The fill of Metal4, Metal5 and TopMetal1 is unchanged (20,614,
22,498 and 1,251 shapes in both). ``make check-mask-list-moved`` moves
one inverter of the 1.2 GDS by one site and the script refuses it:

.. code-block:: text

   masks that differ: Activ Cont GatPoly Metal1 pSD
   MASK LIST FAIL: below Metal1: Activ Cont GatPoly pSD, not allowed: Metal1

Pictures
========

``runs/bdu_metal_eco_hub.png`` shows the hub with the eight used spares
ringed in red and the wiring of the 19 routed nets in blue;
``runs/bdu_metal_eco_c05.png`` shows cluster c05 closer.

Notes
=====

- The goals were written after the stage had run, and the nets goal was
  set again after the first whole run.
- The fix adds 150 um of wire to the port net ``apb_paddr[2]``; its
  LEF antenna area ratio on Metal3 rises from 12.5 to 75.3 (limit 200),
  and the setup of ``apb_paddr[3]`` in the top's view rises by 0.275 ns.
- No metal-only fix was tried on the slice; a slice fix changes all four
  instances.
- The spare check's reach after the fix counts complete clusters only;
  the free spares of clusters c05 and c11 are not counted for reach.
