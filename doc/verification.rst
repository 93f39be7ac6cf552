.. ======================================================================
.. verification.rst : verification plan of the bottom detector
.. ======================================================================

=================================
Spirula-BDU verification plan
=================================

1 Reference model
=================

The reference model in ``model/`` is a bit-exact implementation of the
Spirula-BDU specification, sections 3 to 10. It keeps the integer
arithmetic of the specification, so every detection record and every
monitor record of a run can be compared for equality.
``model/gen_cases.py`` generates the stimulus of each case together with
its expected records into ``tests/cases/``.

The model's own checks are run by ``python3 model/test_model.py``. They
compare the model with hand-computed values and with a direct form of
the definitions, and are grouped as in the following table.

=================  ===============================================================
group              expected result
=================  ===============================================================
primitives         ``Q8``, ``isqrt``, ``t()`` and ``u()`` as in the specification, sections 3.2 and 5.2
identical halves   ``q`` = 255 at ``(300, 0)`` and at ``(16384, 0)``, which needs the
                   gain correction 19899 / 2^15 rounded up
full scale         lag sum ``2^30`` and power ``2^31`` at the -32768 corner, random
                   extremes within 32 bits
zero power         ``q`` = 0 when the starboard half is 0
low level          ``p = (3, 0)``, ``s = (-2, 2)`` gives ``q`` limited to 255
impulse onset      peak lag -3 normalised by ``Ps[-3]`` while ``Ps[0]`` = 0
CORDIC             magnitude within 2^-12 and phase within 6/65536 turn
window sums        running sums equal to direct window sums at K = 4, 6 and 8
detector           crossings, running position, limits, clearing at ``n = 0``,
                   gate end
records            record layouts, calibration clamp, ``weak`` flag, ping number
framing            closing reasons, framing error count, sample limit
whole stream       two pings give 512 records, the second independent of the first
=================  ===============================================================

The generated cases are given in the following table.

=============  ===============================================================  ===========
case           stimulus                                                         run
=============  ===============================================================  ===========
``echo2``      strong echo at the end of one ping (``C[0] = 5.12e8``), then a    pings
               second ping
``short``      short ping with a crossing in the last sample of beam 255        pings
``fullscale``  full-scale halves in phase, including the -32768 corner          monitor
``onset``      impulse onset with ``s[j0] = p[j0-3] = A``                       monitor
``config``     configuration writes during a ping and before ``bf_first``       config
``framing``    misplaced ``bf_first``, missing and early ``bf_last``, one pair  framing
               with both marks
``gate``       crossings at both edges of the range gate in every slice,        config
               with gate ends whose low and high bits both decide
``owed``       four short pings back to back, whose records differ from ping    stalls
               to ping in every slice
``burst``      256 pings of one pair each, which bring the count of owed        stalls
               pings to its limit of 255
=============  ===============================================================  ===========

2 Top-level testbench
=====================

2.1 Runs
--------

The testbench ``tb/bdu_tb.sv`` drives ``bdu`` at its ports only. It is
written from the Spirula-BDU specification and the Spirula-BDU interface
specification alone. The sign-off command runs it in Verilator, and it
also runs in the simulator. Records on ``det_*`` are compared with the
expected records in ``tests/cases/``, and APB read data with the register
table of the interface specification, section 3.

The twelve runs are listed in the following table.

==============  ==================================================  ==================================================
run             drives                                              checks
==============  ==================================================  ==================================================
``workload``    one pair every 2 cycles, ``det_ready`` high         the figures of section 2.2, all 256 records of
                                                                    every ping
``phases``      both start phases of ``bf_valid``, a 9-cycle gap    ``stall_cycles`` = 0, the slot phase assertions
``stalls``      ``det_ready`` low for longer than a ping, several   256 records per ping ending with ``det_last``,
                pings owed. Then cases ``owed`` and ``burst``,      dropped flags, ping order. In case ``owed`` at
                each with ``det_ready`` low from its first pair     least one ping with every record dropped and
                until all its pings have ended                      no dropped record in the last ping. In case
                                                                    ``burst`` all 256 pings in order, none lost
``reset_core``  ``rst_n`` alone in every cycle of every handshake   no unrequested apply, configuration resend,
                and in mid-ping, an access in the next cycle        pairs discarded until ``bf_first``, applied
                                                                    configuration equal to the readback
``reset_apb``   ``presetn`` alone in every cycle of every           reset values applied at the next ``bf_first``,
                handshake, an access in the next cycle. First an    core keeps running. The ``ID`` read completes
                ``ID`` read opened as ``presetn`` rises after its   at ``pclk`` edge 4 of the release
                minimum length
``reset_both``  both resets in every cycle of every handshake, an   handshakes idle, configuration resend, no
                access in the next cycle. Then both resets with     unrequested apply. Each ``FRAMING`` read after
                ``rst_n`` released from 24 ns before to 39 ns       the releases completes with read data 0 and
                after ``presetn``, at both phases of ``pclk``       no ``apb_pslverr``
                against ``clk``, each followed by a ``FRAMING``
                read
``framing``     case ``framing``                                    ``FRAMING`` count, holds of 6, 7 and 13 cycles,
                                                                    records of the new ping
``monitor``     cases ``fullscale`` and ``onset``, monitor enabled  every monitor record against the model
``calib``       calibration table, calibration on and off,          range clamp, ``weak`` flag, old entry for a
                ``CALIB`` access during a readout                   record read during a write to it
``pings``       cases ``echo2`` and ``short``                       records and monitor records of samples 0 to 16
                                                                    against the model
``config``      cases ``config`` and ``gate``                       old configuration to the end of the old ping,
                                                                    new one from its first slot, gate edges
``registers``   every register, unmapped addresses, writes to       reset values, readback, ``apb_pslverr`` and
                read-only registers                                 read data 0 on errors
==============  ==================================================  ==================================================

Every run checks that ``bf_ready`` rises at ``clk`` edge 5 of each
release of ``rst_n``, or at edge 5 or 6 when ``rst_n`` rises less than a
quarter period before edge 1 (Spirula-BDU specification, section 11).
Every release in ``reset_core`` is at the minimum reset length.

While ``rst_n`` is low, every falling ``clk`` edge checks that
``bf_ready`` and ``det_valid`` are 0, and every rising edge that no pair
or record is taken. ``bf_ready`` and ``det_valid`` are 0 from the end of
the time step in which ``rst_n`` falls, so a check at an edge in that
time step judges them one step of the time precision (1 ps) later, and a
transfer at such an edge is not counted. The checks hold at any ``clk``
period, and the bench is run at 7.27, 7.30, 7.40 and 8.0 ns (section 9).

The release sweep covers the Spirula-BDU specification, section 11,
under which the two resets may be released in either order and at any
time apart. ``presetn`` rises 1 ns after a ``pclk`` edge. The sweep of 64
offsets, 1 ns apart, is made after a ``pclk`` edge less than half a
``clk`` period after a rising ``clk`` edge, and again after one half a
period or more after it. At 8.0 ns, where the ``pclk`` period is two and
a half ``clk`` periods, these are the two phases at which ``pclk`` edges
fall. The hub's core synchronizer then releases in every ``clk`` cycle
near ``pclk`` edge 3 of ``presetn``.

Two more runs are not sign-off runs, because the sign-off command
accepts at most twelve. They repeat parts of sign-off runs alone and are
given in the following table.

=================  ======================================================  ==========================================
run                drives                                                  checks
=================  ======================================================  ==========================================
``owed``           the cases ``owed`` and ``burst`` of ``stalls`` alone    as in ``stalls``
``release_gap``    the release sweep of ``reset_both`` alone               as in the sweep of ``reset_both``
``reset_edges``    ``rst_n`` dropped exactly on rising and falling         the reset checks at the ``clk`` edges,
                   ``clk`` edges, woken by the edge and at the end of a    case restart after each drop, ``bf_ready``
                   delay, in traffic with ``bf_ready`` high and in a       at edge 5 of each release
                   readout with ``det_valid`` high and no
                   ``check_outputs_cleared``
=================  ======================================================  ==========================================

``+pclk_phase_ns`` sets the ``pclk`` phase, which the run otherwise
draws from ``+seed`` between 3.30 and 3.90 ns.

2.2 Workload figures
--------------------

The ``workload`` run reports four figures. Their goals are given in the
following table.

==========================  ===============  ==============================================
figure                      goal             definition
==========================  ===============  ==============================================
``stall_cycles``            0                cycles with ``bf_valid`` high and ``bf_ready`` low
``pair_interval_cycles``    at most 2        mean cycles between accepted pairs
``pairs_accepted``          at least 16,384  pairs accepted in the measured window
``pair_latency_cycles``     at most 18       acceptance to the write of the last lag sum
==========================  ===============  ==============================================

The testbench has no view of the sum banks, so ``pair_latency_cycles`` is
measured through the monitor records with ``det_ready`` high. For a
monitored beam in slice position ``p``, the record of position ``K-1``
appears on ``det_*`` in the cycle after edge ``W + p + 2`` (Spirula-BDU
specification, section 9), and the write edge ``W`` of the last lag sum
is taken back from that cycle.

2.3 Sum-bank probe
------------------

The test ``tb/sum_probe_tb.sv`` reads the write ports of slice 3's sum
banks by hierarchy and measures the same latency at the write itself. It
must give the same value as the monitor measurement of section 2.2.

3 Unit tests
============

The unit tests under ``tb/unit/`` drive one group of units at its own
ports. They are listed in the following table.

===============  =====================================================  ==============================================
test             units                                                  checks
===============  =====================================================  ==============================================
slice front      ``slice_ctrl``, ``slice_window``, ``slice_lanes``,     lag, power and mark streams of the
                 ``slice_power``, ``slice_sums``                        specification, section 4.4, against the model
slice back       ``slice_vector``, ``slice_estimate``,                  records and walk order against the model,
                 ``slice_detect``, ``slice_out``                        dropped records, permit parity
hub              ``bdu_calib``, ``bdu_detbuf``, ``bdu_regs``            reordering, calibration, monitor priority,
                                                                        crossings of the interface specification
ingress          ``bdu_ingress``                                        framing table of the specification, section 7,
                                                                        with a narrow sample counter
===============  =====================================================  ==============================================

The ping gap test ``tb/unit/ping_gap_tb.sv`` drives ``bdu`` at its ports,
built with K = 4 and K = 6 from a copy of ``bdu_pkg`` (``make
unit-ping-gap``). Two pings of 16 samples of random pairs are sent at one
pair every 2 cycles, so the second ``bf_first`` is accepted 2 cycles after
the first ping's last pair. Each record of the first ping must equal the
model's or be a dropped record, and ``DROPS`` must count the dropped ones.
Each record of the second ping must equal the model's. The generator
refuses a seed that leaves local beam 0 of any slice without a detection
in the first ping, because an overwritten state reads as not found.
``make unit-ping-gap-bad`` runs the same test on a detector whose
end-of-ping delay is fixed at 43 cycles, which is right at K = 8 only, and
passes only when both runs refuse the first ping's record of beam 0.

The lost ping test ``tb/unit/lost_ping_tb.sv`` drives ``bdu`` at K = 4, 6
and 8 to 255 owed pings, with ``det_ready`` low and 254 single-pair pings
behind a ping of 16 samples (``make unit-lost-ping``, cases in
``tests/cases/lost_ping/``). The first part loses one or two pings after
the last owed one and checks that every beam they overwrote in it is
sent as dropped. The second part sweeps the end of the next ping in
one-cycle steps from 4 cycles after the permit toggle to 64 before it.
Either outcome of a point is legal but must hold whole: a lost ping has no
record and adds 256 to ``DROPS``, and a kept ping is numbered and
calibrated as its own. Every record is compared with the model, and
``DROPS``, ``PINGS`` and ``FRAMING`` are read. ``make unit-lost-ping-bad``
runs the same on the RTL before the lost-ping mend and passes only when
every run fails through the testbench's own messages. ``make
unit-lost-ping-mutants`` does the same for three hand mutants that each
undo one part of the mend: the slice's front compare stuck at 1 (a
mutant that the slice's sign-off bench leaves alive), the hub passing on
every end, and its calibration history moving on every end.

The owed-ping calibration test ``tb/unit/owed_calib_tb.sv`` drives
``bdu`` at K = 4, 6 and 8 with the release 1.3 patches, whose records
carry ``clamped`` and ``uncalibrated`` (``make unit-owed-calib``, cases
in ``tests/cases/owed_calib/``). A ping of 16 samples with calibration
on (A) is owed behind a single-pair ping whose first record waits on
``det_*``, and ``CONTROL`` is then written to 0. Two single-pair pings
(B and C) follow, with B's end swept in one-cycle steps from 4 cycles
after the permit toggle to 68 before it and C at the first edge after
B's ``bf_ready`` hold. A is sent whole or with every record dropped,
and every record of A sent whole must equal the model's with A's own
setting. ``DROPS``, ``PINGS`` and ``FRAMING`` are read at each point.
``make unit-owed-calib-bad`` runs the same on the hub that kept the
setting of the last two kept pings only, and passes only when every
failing point fails through the testbench's own message (wrong
calibration) and each K gives it.

4 Sign-off checks
=================

The sign-off command runs the checks in the following table.

===================  ===========================================================
check                scope
===================  ===========================================================
gate-level           the testbench on the final netlist from random SRAM contents
coverage             at least 90% of lines and of branches, required from RTL freeze
mutants              RTL mutants that a run must detect
equivalence          RTL against the synthesis and the final netlists
crossings            ``clk``, ``pclk``, ``scan_clk``, ``rst_n`` and ``presetn``
timing               ``func`` and ``shift`` modes, slow and fast corners, 5% OCV
layout               the placed and routed design of each level
power                power, and IR drop of at most 1.5% at each level
DRC and LVS          the final GDS of each level
===================  ===========================================================

5 Project checks
================

Some properties are not measured by the sign-off command. The project's
own scripts check them, as listed in the following table.

==============================  ==============================================================
check                           scope
==============================  ==============================================================
scan shift                      simulation of a shift through every chain of the final netlist
four-state reset                short four-state simulation in which no control output
                                (``bf_ready``, ``det_valid``, ``det_kind``, ``det_last``,
                                ``apb_pready``, ``apb_pslverr``) is unknown after reset
flat timing                     timing of the top with the slices flattened, across the
                                hierarchy
floorplan and scan              floorplans of both levels and their scan chains, by
                                ``scripts/check_floorplan.py`` in CI
withdrawn memories              no withdrawn memory macro in any netlist
==============================  ==============================================================

Each project check has bad inputs in ``tests/cases`` that it must refuse
(``make checks-own``).

6 Release 1.1
=============

The ``clamped`` flag of release 1.1 is verified on the patched copy of
the sources that ``make eco-src`` lays out. The patched model checks the
flag at ``pos + offset`` = -1, 0, 2^24 - 1 and 2^24 with calibration on
and off, not found and dropped. It writes the release 1.1 cases into
``tests/cases/eco``: the twelve cases of release 1.0 with their records
recomputed, and two new ones. The following table gives where each part
of the flag is tested.

==============================  ==============================================================
test                            checks of the flag
==============================  ==============================================================
top-level testbench, all runs   every record with bit 3 set is found, has calibration on and
                                a range of 0 or 2^24 - 1, and equals the model's record
top-level testbench, calib run  case ``clamp``: sums of -1 and 0, the same echoes with
                                calibration off and then on, and whole pings sent dropped
                                whose records would clamp if found
hub unit test                   case ``hub_clamp`` through stand-in slices: sums of -1, 0,
                                2^24 - 1 and 2^24, both offset limits, calibration on and off,
                                not found and dropped
equivalence                     the ECO's final netlist against the patched RTL
==============================  ==============================================================

A sum above 2^24 - 1 needs a crossing beyond sample 32,768, which the
top-level testbench cannot reach within its time, so the upper side is
tested in the hub unit test alone.

7 Release 1.2
=============

Release 1.2 adds spare cells and changes no function, so the function of
both levels is verified as for release 1.1 (section 6), by the sign-off
bench, coverage and mutants on the release 1.1 RTL. The layouts with
their spares are checked as follows.

==============================  ==============================================================
check                           on the release 1.2 layouts
==============================  ==============================================================
equivalence                     each final netlist, spares included, against the release 1.1
                                RTL; the spares drive no net, so no compared output or
                                register depends on them. A swapped gate in the slice and the
                                top against the release 1.0 RTL must be refused
spare check                     every cluster complete, every logic cell within 150 um of a
                                complete cluster, every spare input on a tie of its cluster,
                                every output open, no spare on a scan chain or a clock net
                                (``scripts/check_spares.py``, refused cases in
                                ``tests/cases/spares``)
scan flush, four-state reset    both final netlists; the chain trace keeps the spare flops
                                out of the chains and refuses one on a chain
flat timing, floorplan rules    the 1.2 top with the 1.2 slice; the floorplan check keeps the
                                spare flops out of the chain rule
hand-off                        the 1.2 views, both spare lists made again from the final DEFs
==============================  ==============================================================

8 Release 1.3
=============

The ``uncalibrated`` flag and the ``ID`` version of release 1.3 are
verified on the copy of the sources that ``make meco-src`` lays out (the
patches of release 1.1, then those of release 1.3). The patched model
checks the flag with calibration on and off, not found, dropped and
clamped, and writes the release 1.3 cases into ``tests/cases/metal_eco``:
the cases of release 1.1 with their records recomputed. The following
table gives where each part of the change is tested.

==============================  ==============================================================
test                            checks of the change
==============================  ==============================================================
top-level testbench, all runs   every record with bit 4 set is found, has calibration off for
                                its ping and no clamp flag, every found record of a ping with
                                calibration off has it, and every record equals the model's;
                                each run prints its counts of records by setting and flag
top-level testbench, calib and  case ``clamp`` (calibration off, then on from the next ping)
config runs                     and case ``config`` (on, then off), with found, not found,
                                clamped and dropped records
top-level testbench, registers  ``ID`` reads 0x53420208
hub unit test                   case ``hub_clamp`` with bit 4, and five pings with calibration
                                on, off, on, off, on, each change written inside the ping
                                before, one ping sent dropped behind a stalled output; ``ID``
hand mutants                    18 mutants of the change, each caught by the hub unit test or
                                a bench run (``tests/mutants/release_1_3.py``)
equivalence                     the fixed top's final netlist against the release 1.3 RTL; the
                                same netlist against the release 1.1 RTL must be refused
fix derivation                  the bound fix applied to the release 1.2 netlist gives the
                                synthesized 1.3 RTL's function at every register input, the
                                three changed ones over all values of their support
four-state reset                the fixed top, reading ``ID`` = 0x53420208 at gate level
==============================  ==============================================================

A found record read out after a later ping with the other calibration
setting has ended is reached by the hub unit test only: no case of the
top-level testbench stalls a readout across a change of ``CONTROL``.

9 Release 1.4
=============

The 137.5 MHz grade has the RTL of release 1.3 at 7.27 ns, so its
function is verified as for release 1.3 (section 8) on the grade's copy of
the sources that ``make fast-src`` lays out, and by the runs in the
following table.

==============================  ==============================================================
test                            on the grade
==============================  ==============================================================
top-level testbench, all runs   the bench at 7.27 ns on both grade levels; the workload gives
                                16 cycles of latency, no stall and an interval of 2.000 cycles
reset checks at any period      every run at 7.27, 7.30, 7.40 and 8.0 ns, the reset runs from
                                three more seeds (``make bench-periods-fast``); the directed
                                run ``reset_edges`` at 7.27, 7.30 and 8.0 ns (``make
                                bench-edges-fast``); four bad RTL copies refused with the
                                messages of the checks at the clk edges (``make
                                bench-reset-bad-fast``)
sum-bank probe                  the probe at 7.27 ns gives the bench's latency, 16 cycles
unit tests                      those of releases 1.0 and 1.3 on their RTL, which the grade
                                does not change
equivalence                     each final netlist, spares included, against the grade's RTL;
                                a swapped gate in each must be refused
scan flush, four-state reset    both final netlists; the reset reads ``ID`` = 0x53420208
flat timing                     the grade's top with its slices at 7.27 ns, both modes, slow
                                and fast corners
feed-through arcs               every broadcast and configuration arc of the final slice,
                                alone, at most 0.88 ns; refused at 0.70 ns
broadcast arrival               the arrival at every slice's west edge in the final top
                                against the slice's input budget of 3.8 ns; refused at 3.4 ns
floorplan rules                 both levels, the slice's starting utilization as a figure in
                                its fixed outline and its placed ceiling above that start;
                                refused against the window and against a start of 60%
spare check                     both final layouts, with the grade's own spare plans
hand-off                        the grade's views, their check and bad cases, and their
                                comparison with release 1.3 (LEF pins and outline, port timing)
==============================  ==============================================================

The bench of release 1.4 as first run placed ``pclk`` clear of ``clk``
edges on a 4 ns grid, which holds only at 8.0 ns. At 7.27 ns its run
``reset_both`` dropped ``rst_n`` in the same time step as a falling
``clk`` edge, where it checked ``bf_ready``, and reported one error in
104,721 edges. The cause was fixed in the base bench, so that every
release's bench takes the fix through its patch (section 2.1, and the
run record of the bench's reset checks). With the run passing, the
sign-off mutants of both grade levels are judged. Their survivors are
those of release 1.0, with the reasons given in the run record of
mutants and coverage (survivors 4 and 28, two gate-end register bits
that toggle while they hold; 7, the estimate's beam register without a
reset; 30, a position offset bit that needs a ping of 8.4 million
pairs; 91, the ingress hold counter without a reset; 111, the first
mark stuck at 1 for the gate start). Each would need what that record
gives, and none got a new test in this release.

10 Status
=========

This plan is the target of verification. The results of the runs are
recorded in ``runs/`` and are not repeated here.
