.. ======================================================================
.. release.rst : release notes of the bottom detector
.. ======================================================================

===========================
Spirula-BDU release notes
===========================

1 Release 1.4
=============

1.1 Release
-----------

Release 1.4 adds a speed grade, not a change of function. The 137.5 MHz
grade runs ``clk`` at 7.27 ns (Spirula-BDU specification, section 12) and
has the function, ``ID``, outline, pins and pin orders of release 1.3. Its
levels are ``bdu_slice_fast`` and ``bdu_fast``, built from the release 1.3
RTL by the slice and top recipes with the grade's constraints and
settings (``flow/bdu_slice_fast``, ``flow/bdu_fast``) into
``build/fast``. No RTL changes and the latency stays 16 cycles. The 125
MHz grade stays released, and ``make`` still rebuilds all six earlier
levels bit for bit.

1.2 Layout and checks
---------------------

The slice's port budgets are derived again from the grade's top
(physical design, slice section 8.3). Two own checks hold what the budgets
alone do not: every feed-through arc of the slice at most 0.88 ns and the
broadcast's arrival at every slice's west edge within the 3.8 ns input
budget. The feed-through cells are held from the clock tree on, the row
ends at the SRAMs' pin-edge corners are blocked, repair keeps 0.5 ns and
the ECO 0.2 ns of setup in hand, and the top's pins are put back where
release 1.3 has them. The spares keep the cluster mix and reach rule of
release 1.2 with plans of the grade's own: a 52nd slice cluster east of
window bank 0's pin edge in band 1, where the grade's fuller slice left
four cells out of reach, and 13 hub targets drawn from the grade's own
top, whose core clock tree puts buffers south of the hub's SRAMs. Every
cell lies within 150 um of a complete cluster (worst 148.08 um in the
slice and 140.86 um in the hub).

1.3 Fixes in every release
--------------------------

Two faults that release 1.4 found lie in every level, and both are fixed
at their cause.

The top-level bench's reset checks raced a ``clk`` edge. The bench
placed ``pclk`` clear of ``clk`` on the premise of a 4 ns grid of ``clk``
edges, which holds at 8.0 ns only. At 7.27 ns the release sweep dropped
``rst_n`` on falling ``clk`` edge 88,295, where the check read
``bf_ready`` in the same time step, before the cleared register showed
0. The base bench now keeps the time of each fall of ``rst_n``, judges
every port against ``rst_n`` after the time step of the fall, checks at
every rising edge that no transfer is taken in reset, times the clock
from zero and chooses its ``pclk`` phases at any period. The bench
patches of releases 1.1 and 1.3 are laid anew on it, with their hunks on
the locked bench package byte for byte as before. Every run of the bench
passes at 7.27, 7.30, 7.40 and 8.0 ns, a directed run drops ``rst_n``
exactly on rising and falling edges, and four bad RTL copies are refused
with the checks' own messages (run record of the bench's reset checks).
At 8.0 ns the bench's results are those of the earlier bench.

The metal fill kept each piece as its outline alone, so a piece that
surrounded a wire covered it. In the grade's first slice one such piece
joined two nets, and in releases 1.0 to 1.3 55 pieces of the slice and 9
of the top covered single wires, unseen by extraction, timing and the
antenna check. The fill now keeps the holes of its pieces at every level
and stops on any piece over wiring. The GDS of releases 1.0 to 1.3 built
from this checkout therefore differ from those first released in their
filler shapes alone: a layer-by-layer comparison of each level finds only
those pieces changed, on the filler datatype of Metal2 to Metal5, and no
drawing, pin, via or placement. The mask list of release 1.3 against
release 1.2 is unchanged (run record of fill pieces with holes, and the
integration datasheet, section 14.3).

The RTL of every release also carries a fix of the end-of-ping delay.
The slice's detector delayed the end of a ping by a fixed 43 cycles,
which is the time from a slot's position 0 to its state write at K = 8
only. At K = 4 and 6 the walk could read local beam 0 after the next
ping's first slot had reset it and send it as a record not found. The
delay now follows K, and at K = 8 the fix alone changed no netlist (run
record of the end-of-ping delay).

Every release also carries the lost-ping mend, which changes logic at
K = 8. A ping beyond the 255th owed one is lost (Spirula-BDU
specification, section 6.3). The hub decided so at the ping's broadcast
end and each slice again about 50 cycles later, so a ping that ended in
between was lost for the hub and kept by the slices. ``DROPS`` then
counted it twice and its records took the next ping's calibration. The
end of a ping that the slices did not count also cleared the front that
its first slot had raised, so the last owed ping's overwritten beams
left as ordinary records. Now the hub alone decides, in a register, and
passes on the end of every kept ping, one cycle later than before, so
the slices' end delay is 34 + K cycles. The slices' fronts are never
lowered by a write, and the hub's calibration history moves only on
kept pings. A formatter sees the change only after a stall of more than
255 pings. All eight levels were laid out again from the mended RTL by
their own stages, so every GDS and every mask of every release changes
(run record of lost pings).

Every release also carries the calibration setting of owed pings. Each
record takes the setting of its own ping (Spirula-BDU specification,
section 8), but the hub chose the setting of a walk from the last two
kept ends. An owed ping that the slices sent whole therefore took the
setting of a later ping when two or more kept ends came within the
slices' counting delay (about 35 + K cycles) before its service start.
The hub now keeps the setting of each kept ping in a history of 255
entries (``calib_hist``, the last kept end in bit 0), which shifts on a
clock gate enabled by kept ends. At a service start ``calib_on`` takes
entry ``waiting - 1``, the oldest owed ping, which is the ping that the
walk sends. The slices are unchanged and keep their layouts. Every level
that holds the hub (``bdu``, ``bdu_eco``, ``bdu_spares``,
``bdu_metal_eco`` and ``bdu_fast``) was laid out again from synthesis by
its own stages, with the 1.1 patch, the hub's spare clusters and the 1.3
fix derived again on the new netlists (run record of the calibration of
owed pings).

1.4 Sign-off
------------

Both grade levels are signed off on the RTL with the end-of-ping delay
derived from K. The following table gives their whole runs, from ``make
signoff-fast`` in a clean clone of commit ``fa71186``. Their figures
equal those that ``runs/signoff.csv`` holds from the first sign-off of
the grade (commit ``7683ebb``).

====================  ============  =======  ============  ============  =========  ========
level                 verdict       passed   setup, slow   hold, worst   power      IR drop
====================  ============  =======  ============  ============  =========  ========
``bdu_slice_fast``    SIGNOFF PASS  31       +0.145 ns     +0.086 ns     70.30 mW   0.058%
``bdu_fast``          SIGNOFF PASS  32       +0.215 ns     +0.084 ns     287.3 mW   0.048%
====================  ============  =======  ============  ============  =========  ========

Every check passes at both levels: the bench, coverage, gate-level
simulation and mutants, timing in both modes at both corners, electrical
limits, DRC, LVS, IR drop, antennas, equivalence, crossings, and the
frozen ports, pins, pin order and outline against release 1.2 (slice) and
1.3 (top). Every own check of the grade passes in the same clone, the
spare check with every cell in reach, and so do the grade's hand-off
check, its bad cases and its comparison with release 1.3. Nothing of the
grade stands in the open items. The run took 84 minutes (run record of
the end-of-ping delay).

``make signoff`` of releases 1.0 to 1.3, with the fixed bench, the fill
with holes and the mended RTL, gave SIGNOFF PASS for all six earlier
levels from a clean clone of commit ``8431869`` in 185 minutes, each
whole run's figures within 2% of those recorded (``record`` 20 of 20),
with every own check, hand-off check and bad case of those releases
passing. Their slack, power and IR figures are those of release 1.3
(section 2).

Every level carries the lost-ping mend and the calibration of owed
pings. The whole runs of all eight levels ran on the layouts that commit
``8ab1318`` builds, in the working build with ``--record``, and every
level gives SIGNOFF PASS (run record of the calibration of owed pings).
The grade's top gives +0.168 ns of setup and +0.091 ns of hold, 286.92
mW and 0.078% of IR drop, and its slice +0.055 ns, +0.081 ns, 70.18 mW
and 0.047%. The top's Liberty views give a ``pclk`` minimum period
that includes the recovery checks of its own registers (4.574 ns at
slow on the grade's top, the recovery of ``u_regs.prdata[18]`` from the
APB reset synchronizer), and the hand-off check now counts them too.

1.5 Open items and weaknesses
-----------------------------

The open items and weaknesses of release 1.3 (section 2.5) hold for the
grade. Release 1.4 adds the following.

1. The grade's mutants leave six survivors, those of release 1.0 on the
   same RTL. Each is listed with what a test would need in the run record
   of mutants and coverage; none got a new test in this release.
2. The slice's worst spare reach is 148.08 um, 1.9 um inside the rule
   (``bc_in_pair_54__diode`` to cluster c04), so a changed slice layout
   could tip it over.
3. The grade's slice starts at 63.9% of its free core, 0.9 point above
   the window that set the outline, and ends at about 71% with its
   spares, above the placer's density of 0.68.
4. The small checks inside the directed reset run and the release
   sweep's wait for a ``pclk`` edge of each phase were not seen to fail.
   No period between 7.40 and 8.0 ns was run.
5. Only the ping gap test (K = 4 and 6), the lost ping test and the
   owed-ping calibration test (both K = 4, 6 and 8) run the block at K
   other than 8, and the ping gap test's check of a dropped record was
   never reached.
6. The bound of 360 cycles on a ping's first record (interface
   specification, section 2) is measured over the next ping's start, not
   proved.
7. The layouts that carry the calibration of owed pings were signed off
   on the working build at one commit, each whole run recording its
   figures, and no ``make signoff`` or ``make signoff-fast`` from a
   clean clone has run on them (run record of the calibration of owed
   pings).

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 changes two things that software sees, in the metal layers
of the hub alone, after the masks of release 1.2 are made. Detection
record bit 4 is ``uncalibrated``: 1 in a found record of a ping with
calibration off, whose range then carries no offset, and 0 otherwise
(Spirula-BDU specification, section 8). ``ID`` reads 0x53420208, version
2 (interface specification, section 3). Every other bit and cycle at
every port is that of releases 1.1 and 1.2, and monitor records are
unchanged. The RTL, scripts and levels of releases 1.0 to 1.2 stay as
they are, and ``make`` still rebuilds them. The 1.3 change is a set of
patches in ``eco/1.3`` that make applies after the 1.1 patches to a copy
of its own. The level is ``bdu_metal_eco``, whose limits are the top's
own, with the slices of release 1.2.

A formatter that ignored bit 4 needs no change. One that expected it to
be 0 finds it set in every found record while calibration is off, which
is the reset value of ``CONTROL`` and returns with every APB reset.
Releases 1.0 to 1.2 read version 1 and have bit 4 at 0, so on those
parts bit 4 says nothing about calibration; release 1.0 is told from
releases 1.1 and 1.2 by record bit 3 alone (interface specification,
section 3).

2.2 Fix
-------

The fix takes eight spares of the hub, three in cluster c07 for the
``ID`` read, one in c08 for ``ID`` bit 8, two in c06 for ``ID`` bit 9,
and one each in c08 and c10 for record bit 4. It changes no cell, base
layer, clock tree or scan chain (top-level physical design, section 14),
and of the masks only Metal1, Via1, Metal2, Via2 and Metal3. The top's
spare list marks the used spares (Spirula-BDU integration datasheet,
section 13). The figures of the rest of this section are those of the
first layout of release 1.3, before the lost-ping mend (section 1.3),
which bound eight spares and routed 19 nets.

2.3 Hand-off files
------------------

``make handoff`` builds the hand-off of release 1.3 into
``build/handoff`` and checks it, with the mask list ``bdu/bdu_masks.txt``
and both spare lists, each made again by the check from the shipped GDS
and the final DEFs. ``make handoff-1.2``, ``make handoff-1.1`` and
``make handoff-1.0`` build the earlier ones. The slice's files are those
of release 1.2, unchanged. The top's LEF differs only in the antenna
figures of ``apb_paddr[2]``, and its pins, pin orders, memory list and
shift-mode SDC are unchanged. In the Liberty views the minimum period of
``clk`` is unchanged (7.645 ns at slow); the setup of ``apb_paddr[3]``
rises by 0.275 ns at slow and its hold falls by 0.169 ns, and
clock-to-output arcs moved by at most 0.038 ns.

2.4 Sign-off
------------

The following table gives the whole run of release 1.3 beside the level
it starts from.

========================  =============  =======  ============  ============  =========  ========
level                     verdict        checks   setup, slow   hold, worst   power      IR drop
========================  =============  =======  ============  ============  =========  ========
``bdu_metal_eco``         SIGNOFF PASS   31       +0.357 ns     +0.072 ns     257.33 mW  0.067%
``bdu_spares`` (1.2)      SIGNOFF PASS   31       +0.357 ns     +0.072 ns     257.33 mW  0.067%
========================  =============  =======  ============  ============  =========  ========

The run is a whole run on the layout that commit ``88a9fe3`` builds,
recorded with ``--record`` (``runs/signoff.csv``, commit ``9eafd27``).
It holds the frozen checks against the final top of release 1.2 (ports,
pins, pin order, outline, base layers and clock tree with no exception,
and every routing and cut layer from Via3 up) and the level's goals: no
cell added, removed, moved or resized, and 19 nets rerouted against a
bound of 19. The equivalence of the final netlist with the release 1.3
RTL, the scan flush, the four-state reset, flat timing (setup +0.078 ns,
hold +0.073 ns), the floorplan rules, the spare check with the used
spares and the mask list pass on the 1.3 layout, and 18 hand mutants of
the change are all caught (run record of the release 1.3 metal-only
fix). ``make signoff`` from a clean clone of commit ``9eafd27`` rebuilt
all six levels bit for bit and, in one invocation, gave SIGNOFF PASS at
every level with every own check and all four hand-off checks passing,
in 211 minutes (run record of release 1.3 from a clone).

2.5 Open items and weaknesses
-----------------------------

The open items and weaknesses of the earlier releases (sections 3.5,
4.5, 5.4 and 5.5) hold for release 1.3. Release 1.3 adds the following.

1. The goals of the fix were written after its stage had run, and the
   goal on rerouted nets was set again after the first whole run refused
   the fix's first routed form for a port without a buffer and a net
   over the fanout limit.
2. The top-level bench never reads out a found record after a later ping
   with the other calibration setting has ended, so the hand mutant that
   takes the flag from the last ended ping is caught by the hub unit
   test alone.
3. With the used spares taken, 306 of the hub's 5,167 cells lie beyond
   150 um of a complete cluster, 257.6 um at worst.
4. The port net ``apb_paddr[2]`` now runs to cluster c05: its antenna
   area ratio on Metal3 in the LEF is 75.3 (limit 200), and the setup of
   ``apb_paddr[3]`` in the top's view is 0.275 ns longer.
5. No metal-only fix has been made in the slice, where a fix changes all
   four instances.

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 adds spare cells to the slice and to the hub in the free
sites of their final layouts, so that a fix found later can be made in
the metal layers alone. Function, ports, pins, pin order, outline, the
place of every existing cell and the clock trees are those of release
1.1, and the RTL, scripts and levels of releases 1.0 and 1.1 stay as they
are, and ``make`` still rebuilds them bit for bit. The spares are a
scripted base-layer stage on the final slice and on the final top of
release 1.1 (``flow/spares/spares.tcl``), under the level names
``bdu_slice_spares`` and ``bdu_spares``, whose limits are the slice's
and the top's own.

3.2 Spares
----------

The slice holds 51 clusters of 14 spare cells and 4 tie cells on a
regular pattern over its logic column and its three bands (Spirula-BDU
physical design, slice section 7), and the hub 12 clusters of 11 spare
cells and 3 tie cells where its logic lies (top-level physical design,
section 13). The spares are 1.6% of the slice's standard cells and 2.2%
of the top's, because the reach target sets the count in the sparse hub.
Every standard cell of the logic regions lies within 150 um of a
complete cluster, the release's own target: 145.86 um at worst in the
slice and 149.53 um in the hub. Each level's spare list is part of the
hand-off (Spirula-BDU integration datasheet, section 12).

3.3 Hand-off files
------------------

``make handoff-1.2`` builds the hand-off of release 1.2 into
``build/handoff_1.2`` and checks it; ``make handoff-1.1`` and ``make
handoff-1.0`` build those of the earlier releases. The GDS, netlists, extractions and Liberty views of both
levels are new, with the two spare lists. The LEF of the slice, the pins,
pin orders and memory list are unchanged; the top's LEF differs only in
one pin's antenna ratio. In the Liberty views, timing moved by at most
0.017 ns at the top and 0.014 ns at the slice, and the slice's minimum
period is 7.899 ns at slow (7.886 ns). The leakage of the block rises
from 40.84 to 41.38 uW.

3.4 Sign-off
------------

The following table gives the whole runs of both levels of release 1.2
beside the levels they start from.

========================  =============  =======  ============  ============  =========  ========
level                     verdict        checks   setup, slow   hold, worst   power      IR drop
========================  =============  =======  ============  ============  =========  ========
``bdu_slice_spares``      SIGNOFF PASS   30       +0.102 ns     +0.089 ns     62.92 mW   0.050%
``bdu_slice`` (1.0, 1.1)  SIGNOFF PASS   30       +0.114 ns     +0.089 ns     62.91 mW   0.050%
``bdu_spares``            SIGNOFF PASS   31       +0.357 ns     +0.072 ns     257.33 mW  0.067%
``bdu_eco`` (1.1)         SIGNOFF PASS   32       +0.358 ns     +0.071 ns     257.28 mW  0.067%
========================  =============  =======  ============  ============  =========  ========

Both runs of release 1.2 are whole runs on the layouts that commit
``f12a3fa`` builds, recorded with ``--record`` (``runs/signoff.csv``).
They hold the frozen checks against the final slice and the final top of
release 1.1 (ports, pins, pin order, outline, placement, clock tree, with
the spare flops excepted from the clock-tree comparison) and the stage's
goals from the spare plan: 918 and 168 cells added, none removed or
moved, and 404 and 63 nets rerouted against bounds of 408 and 72. The
equivalence of both final netlists with the release 1.1 RTL, the scan
flush, the four-state reset, flat timing (setup +0.078 ns, hold +0.073
ns), the floorplan rules and the spare check pass on the 1.2 layouts
(run record of the release 1.2 spares). ``make signoff`` from a clean
clone of commit ``f12a3fa`` rebuilt all five levels bit for bit and gave
SIGNOFF PASS at every level, with every own check and all three hand-off
checks passing; its release 1.0 top's run, stopped for want of memory
beside the release 1.1 top's, was run again alone in the same clone (run
record of release 1.2 from a clone).

3.5 Open items and weaknesses
-----------------------------

The open items and weaknesses of releases 1.1 and 1.0 (sections 4.5, 5.4
and 5.5) hold for release 1.2. Release 1.2 adds the following.

1. The spares are 2.2% of the top's standard cells and 2.8% with their
   ties, above the share of about 1 to 2% of the plan, because the hub's
   logic fills about two fifths of its area and the reach target sets
   the count.
2. The slice's worst cell lies 4.1 um inside the reach target and the
   hub's 0.5 um inside it (section 3.2).
3. The slice's worst register path keeps 0.102 ns of setup, 0.012 ns
   less than in release 1.1, through the coupling of the tie wires.
4. Most clusters lie within 25 um of their targets, but some cells were
   placed up to 116 um away (the flop of cluster c36 at the west end of
   band 1), where free sites were short.
5. The stage's goal on rerouted nets was met only after the stage was
   changed to hold the wiring of the start layout (run record of the
   release 1.2 spares); the stage ran several times before the final
   figures, once before the goals were written.

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 makes bit 3 of the detection record the ``clamped`` flag: 1
when calibration clamped the range at 0 or at 2^24 - 1, 0 otherwise
(Spirula-BDU specification, section 8). In release 1.0 the bit is 0.
Every other bit and cycle at every port is unchanged. The change was
made as a functional ECO on the final top database of release 1.0, whose
RTL, scripts and bench stay as they are, so that ``make`` still rebuilds
release 1.0 bit for bit. The RTL change and the changes of the model,
cases and benches are patches in ``eco/`` that make applies to a copy of
the sources. Release 1.0 has no spare cells, so the ECO is a base-layer
one. The slice is that of release 1.0.

4.2 ECO
-------

The patch was derived from the synthesized netlists of both releases
(run record of the release 1.1 ECO). One pin changed, the D of the flop
of bit 3, which synthesis of release 1.0 had kept. Three gates were added
and one removed, no cell moved or changed size, and 19 nets were routed
again, within the ECO's goals of at most 6, 1, 0 and 20. The clock tree
and the scan chains are unchanged. The ECO's final netlist is proved
equivalent to the patched RTL.

4.3 Hand-off files
------------------

``make handoff-1.1`` builds the hand-off of release 1.1 from the ECO's
final top and checks it as for release 1.0. ``make handoff-1.0`` builds that of
release 1.0 from its own databases. Its files are those of
section 5.2. The LEF, constraints, pin orders and memory list of the top
and every file of the slice are unchanged. The GDS, netlist, extraction
and Liberty views of the top are new. In the Liberty views, the minimum
period of ``clk`` is 7.644 ns at the slow corner (7.182 ns in release
1.0) and the clock-to-output arcs moved by at most 0.046 ns (Spirula-BDU
integration datasheet, section 11).

4.4 Sign-off
------------

The following table gives the whole run of the ECO level beside release
1.0's top.

==============  =============  =======  ===============  ===============  ==============  ==========
level           verdict        checks   setup, slow      hold, worst      power           IR drop
==============  =============  =======  ===============  ===============  ==============  ==========
``bdu_eco``     SIGNOFF PASS   31       +0.358 ns        +0.071 ns        257.3 mW        0.067%
``bdu`` (1.0)   SIGNOFF PASS   30       +0.589 ns        +0.070 ns        257.3 mW        0.067%
==============  =============  =======  ===============  ===============  ==============  ==========

The ECO level's run is a whole run on the layout that commit ``a11a898``
builds, recorded with ``--record`` (``runs/signoff.csv``, level
``bdu_eco``). It holds the frozen check against the final top of release
1.0 (ports, pins, pin order, outline, placement with the removed gate
listed, clock tree) and the ECO's goals on cells added, removed and moved
and nets rerouted. Its bench, coverage and mutants run on the patched
RTL with the 1.1 cases: twelve runs pass, coverage is 99.50% of lines and
97.74% of branches, and the mutant checks catch 86.7% and 90%, with the
same six survivors as release 1.0. Flat timing of the ECO'd top with the
slice gives setup +0.091 ns and hold +0.071 ns. ``make signoff`` from a clean clone of
commit ``e3f1a09`` rebuilt the slice, the release 1.0 top and the ECO bit
for bit and gave SIGNOFF PASS at all three levels, with every own check
and both hand-off checks passing (run record of release 1.1 from a
clone).

4.5 Open items and weaknesses
-----------------------------

The open items and weaknesses of release 1.0 (sections 5.4 and 5.5) hold
for release 1.1. The ECO adds the following.

1. The clamped flag at the upper limit (a sum above 2^24 - 1) needs a
   crossing beyond sample 32,768, about 16.8 million cycles, which the
   top-level bench cannot reach within its time. It is checked in the hub
   unit test with slice stand-ins, whose records carry any 24-bit
   position, and by the equivalence proof, but not by the sign-off bench,
   its coverage or its mutants.
2. The sign-off mutant draw placed no mutant in the changed lines.
   Mutants made by hand in the change are recorded in the run record of
   the release 1.1 ECO.
3. A change of calibration from on to off between pings with clamped
   records is checked in the hub unit test only; the top-level bench
   checks the change from off to on.
4. The ECO's worst setup path, into the flop of bit 3, keeps 0.358 ns at
   the slow corner, against 0.589 ns for release 1.0's top.

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 is the first hand-off of Spirula-BDU to chip integration. It
holds the block ``bdu``, a strip of 6272.64 x 1130.22 um with a hub of
417.12 um at its west end and four copies of the hardened slice
``bdu_slice`` east of it, with 26 SRAMs of the kit in all. Both levels are
signed off by the sign-off command at the targets of the specification.
The figures of these notes come from the whole sign-off runs of both
levels on the layouts that commit ``8881b9a`` builds. ``make signoff``
from a clean clone of the release commit ``ca3e8f2`` rebuilt both GDS
files bit for bit and gave SIGNOFF PASS at both levels, with every own
check and the hand-off check passing (run record of the release run).

5.2 Hand-off files
------------------

``make handoff-1.0`` (``make handoff`` before release 1.1) builds the
hand-off from the final databases of both levels and checks every file
against the layout it comes from. The
following table lists what the chip receives. The files, their checks
and their tolerances are described in the Spirula-BDU integration
datasheet, section 2.

=====================================  ==========================================================
file                                   content
=====================================  ==========================================================
``bdu.gds``                            the block, with the slices, all 26 SRAMs and the metal
                                       fill merged in, one top cell
``bdu_slice.gds``                      the slice, with its fill
``bdu.lef``, ``bdu_slice.lef``         abstracts with signal pins, TopMetal1 supply pins and
                                       obstructions by layer
``*_slow.lib``, ``*_typ.lib``,         timing views of both levels at 1.08 V 125 C, 1.20 V 25 C
``*_fast.lib``                         and 1.32 V -40 C, each marked where it rests on an
                                       abstract or a stand-in SRAM view
``*.v``, ``*_slow.spef``,              netlists and extracted parasitics of both levels
``*_fast.spef``, ``*.spef``
``*_func.sdc``, ``*_shift.sdc``        constraints of both modes and levels
``memlist.txt``, ``memlist.json``      the four SRAM shapes used, their views and the kit's
                                       version, no withdrawn shape
``pins_*.csv``                         pin orders of the beamformer (south), formatter (north),
                                       west and east edges
=====================================  ==========================================================

5.3 Sign-off
------------

The following table gives the whole runs behind the release.

==============  =============  =======  ===============  ===============  ==============  ==========
level           verdict        checks   setup, slow      hold, worst      power           IR drop
==============  =============  =======  ===============  ===============  ==============  ==========
``bdu_slice``   SIGNOFF PASS   29       +0.114 ns        +0.089 ns        62.9 mW         0.050%
``bdu``         SIGNOFF PASS   30       +0.589 ns        +0.070 ns        257.3 mW        0.067%
==============  =============  =======  ===============  ===============  ==============  ==========

The top's run takes the slice as a black box in DRC and LVS on the
strength of the slice's passing run on the same GDS, and counts each
slice with the power of that run. Flat timing of both levels gives setup
+0.091 ns and hold +0.070 ns at the slow and fast corners in both modes.
The bench gives a latency of 16 cycles from a pair to its last lag-sum
write (at most 18), no stall at one pair every 2 cycles, and 32,768 pairs
in the sustained run. Coverage is 99.50% of lines and 97.74% of branches,
and the mutant checks catch 86.7% and 90% at the top and 90% and 100% at
the slice.

5.4 Open items
--------------

No item is open in the sign-off configuration's list. The following
stand outside the configured sign-off.

1. The kit's density rules fail only the global TopMetal2 minimum of
   25% (0% at both levels). The block draws nothing on TopMetal2, so the
   chip's own TopMetal2 over the block must meet it. Every other density
   rule passes on the filled GDS of both levels.
2. The kit's extra DRC rules do not run inside the slice, since the
   sign-off command leaves them out over 10,000 cells.
3. The static IR drop was analysed with ideal supplies on the TopMetal1
   pins. The drop of the chip's grid up to those pins comes on top.

5.5 Known weaknesses
--------------------

1. Nine mutants survive, three of the slice's draw and six of the top's.
   Two need a ping of more than 32,768 samples, two show at no port, and
   the rest are reached by no legal input, change no output or need a
   reset shorter than the specified minimum (run record of mutants and
   coverage).
2. Flat timing covers the slow and fast corners without crosstalk, and
   the metal fill's coupling is in no timing figure.
3. The slice's worst register path keeps 0.114 ns of setup at the slow
   corner.
4. The top's global route left three Metal2 gcells one track over
   capacity at the foot of the calibration table's keep-out. The detailed
   route's one violation there was cleared by the route repair stage.
5. The stricter antenna deck for the diodes at the slice boundary was not
   run.
