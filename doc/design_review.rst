.. ======================================================================
.. design_review.rst : review findings and the tests that cover them
.. ======================================================================

=============================
Spirula-BDU design review
=============================

1 Findings
==========

Before design work the architecture of Spirula-BDU went through two
design reviews against its requirements, each independent of the design
and with concrete cases worked through it. Every finding below has a case
that failed. Findings R1 to R10 come from the first review and S1 to S6
from the second. For each finding the table gives the failing case, the
fix as it now stands in the specification, and the test or run that
covers it.

===  ============================================  ========  ================================================  ==================================
id   failing case                                  severity  fix in the specification                          covered by
===  ============================================  ========  ================================================  ==================================
R1   With pairs accepted in even cycles only, a    high      A pair is accepted in any cycle and ``bf_ready``  Bench runs workload and phases
     source whose first ``bf_valid`` fell in an              is low only in the cycle after an accepted pair.  (both start phases and a 9-cycle
     odd cycle lost one cycle on every pair for              A pair accepted in an odd cycle is held for one   gap, ``stall_cycles`` = 0). RTL
     the rest of the ping, so ``stall_cycles``               cycle, which moves the last lag write to edge 16  assertions of the slot phase rule.
     depended on the phase of the source.                    of the 18-cycle bound. Spirula-BDU
                                                             specification, sections 4.1 and 4.3.

R2   Lag sums and powers were never cleared. A     high      The words read in the first slot of a beam are    Bench run pings, case echo2
     strong echo at the end of one ping                      taken as 0 (Spirula-BDU specification, section    (monitor records of samples 0 to
     (``C[0] = 5.12e8``) stayed in every sum of              3.2), and the detector state is set to zero at    16 against the model). Gate-level
     the next ping, and random SRAM contents                 ``n = 0`` (section 6.2).                          simulation of the bench from
     after power-up did the same, giving a                                                                     random SRAM contents in the
     coherence near 1 everywhere.                                                                              sign-off command.

R3   Exact sums did not fit the 32-bit halves of   high      Products are shifted right by 4 bits and power    Bench run monitor, case fullscale
     a 64-bit word. With ``p = s = 16384`` in                terms by 3 bits, which keeps a lag sum part       with the -32768 corner (monitor
     phase a lag sum reaches ``2^31``, and with              within ``[-2^30, 2^30]`` and a power at most      records against the bit-exact
     both halves at 23171 each power reaches                 ``2^31``. Spirula-BDU specification, section      model). The model's own checks.
     4.295e9, above 2^32, so both wrapped.                   3.2.

R4   Coherence was normalised by the zero-lag      medium    Coherence is normalised by the window power of    Bench run monitor, case onset. The
     starboard power for every lag. At an impulse            the peak lag itself, ``Ps[lp]``, and the          model's checks.
     onset with ``s[j0] = p[j0-3] = A`` that                 coherence is 0 when the denominator is 0.
     power is 0 for three samples, so the                    Spirula-BDU specification, sections 3.2 and 5.3.
     quotient divided by zero and then gave a
     weight above 1.

R5   A toggle that applied the configuration       high      Four-phase request and acknowledge with held      Bench runs reset_core, reset_apb
     fired on a reset of one domain. ``presetn``             data. Either reset clears the request, the core   and reset_both (each reset alone
     alone after an odd number of applies made               acts on a rising request only, and its copy of    in every cycle of every handshake,
     the core apply the defaults, and ``rst_n``              the previous request resets to 1. Spirula-BDU     an access in the first cycle after
     alone applied staged values that no write               interface specification, section 4.               each reset).
     had requested.

R6   After ``rst_n`` alone in mid-ping, beam 102   high      After a reset, pairs are discarded until          Bench runs reset_core and framing.
     was counted as beam 0. Either every later               ``bf_first``. A misplaced ``bf_first`` or
     record was mislabelled, or two slots of one             ``bf_last`` is a counted framing error that
     slice started 4 cycles apart and the sums of            closes the ping, with ``bf_ready`` held low.
     two beams were corrupted without a flag.                Spirula-BDU specification, section 7.

R7   A record dropped at the end of a ping, with   high      The walk never skips a beam. A record that could  Bench run stalls.
     the formatter stalled for longer than a                 not leave in time is sent with the dropped flag
     ping, left a gap that the reordering buffer             and no payload, so a ping gives exactly 256
     waited on, so every later ping was                      records ending with ``det_last``. Spirula-BDU
     misframed.                                              specification, section 6.3.

R8   The detection buffer (784.48 um) did not fit  high      No wide channels. The broadcast and the result    First floorplan run of the top
     an 800 um hub with routable halos, since 40             chain feed through the slices (Spirula-BDU        (pin access of the turned buffer).
     um halos need 865 um. Two 45 um channels at             interface specification, section 6). A south      Floorplan check
     the top (0.49 mm2) left the top near 23%                channel of at most 20 um remains, and the buffer  ``scripts/check_floorplan.py``,
     utilization against the planned 62%.                    is turned 90 degrees in a hub of about 620 um,    run in CI.
                                                             with 865 um unturned as the fallback. The
                                                             outline follows from 62% flat, about 6.4 mm2.
                                                             Superseded by H1 and H3 (section 2).

R9   ``bf_last`` marks a pair that only slice 3    medium    The end of a ping is broadcast to all slices on   Every bench run that checks all
     receives, so slices 0 to 2 never saw the end            ``bc_in_end``. Spirula-BDU interface              256 records of a ping, workload
     of a ping.                                              specification, section 6.                         first.

R10  The end-of-ping walk could read beam 63 of    medium    The walk reads a beam only after the beam's last  Bench run pings, case short (a
     slice 3 before the last write of its state.             slot has written its state. Spirula-BDU           crossing in the last sample of
                                                             specification, section 6.3.                       beam 255, against the model).

S1   With ``det_ready`` low while the buffer held  high      The hub drives a permit parity on the broadcast   Bench run stalls (``det_ready``
     ping A, pings B and C ended. After A                    bus. A slice starts the walk of its next ping     low for longer than a ping,
     drained, a round-robin merge let slice 0                only when the permit equals its walk parity, and  several pings owed, and case
     send C records while the hub still needed               the hub toggles the permit after the last record  ``owed`` held low until pings B
     128 B records queued behind them, so the                of a ping has left. Spirula-BDU specification,    and C have ended behind A, so
     result chain deadlocked or mixed pings.                 section 6.3.                                      that at least one ping arrives
                                                                                                               with every record dropped).

S2   The coherence formula ignored the different   high      ``q = Q8(510 * mc, isqrt(Pp) * isqrt(Ps[lp]))``,  The model's checks (identical
     shifts of products (4) and powers (3).                  which is 255 times ``2|C|/sqrt(Pp Ps[l])``,       halves give 255 at ``(300, 0)``
     Identical halves at ``(16384, 0)`` gave 0.5             limited to 255 and 0 for a zero denominator.      and at ``(16384, 0)``, the
     instead of 1, and ``p = (3, 0)`` with                   Spirula-BDU specification, section 5.3.           low-level
     ``s = (-2, 2)`` gave 1.41, which an 8-bit                                                                 case is limited to 255). Bench run
     quality could wrap.                                                                                       monitor, case fullscale.

S3   A ping longer than 65,536 samples wrapped     medium    The ping is closed after beam 255 of sample       Ingress unit test in ``tb/unit/``,
     the 16-bit sample index. The slots took                 65,535 and counted as a framing error, and pairs  with a narrow sample counter so
     sample 0 again, cleared their sums and lost             are discarded until the next ``bf_first``.        that the limit is reached in a
     every detection without a flag.                         Spirula-BDU specification, section 7.             short run. The 33.5 million cycles
                                                                                                               of a full ping are out of reach of
                                                                                                               the bench.

S4   Two framing errors escaped the rules. A       high      A ``bf_first`` while a ping is open is a framing  Bench run framing, case framing.
     missing ``bf_last`` (beam 255 of the last               error that closes the ping, with a 6-cycle hold.
     sample without it, then ``bf_first`` on beam            An early ``bf_last`` holds ``bf_ready`` low for
     0) lost 256 records uncounted. An early                 7 cycles, or 13 when one pair carries both
     ``bf_last`` on beam 252 with ``bf_first`` 2             marks. Spirula-BDU specification, section 7.
     cycles later put two slots of slice 0 2
     cycles apart and corrupted beam 0 of the new
     ping.

S5   After a core-only reset the APB registers     high      After either reset the pclk side resends its      Bench run reset_core.
     read back settings that the core no longer              whole configuration, and the ingress discards
     used. The next ping ran with the default                pairs until the set is staged, then waits for
     gate while every readback looked correct.               ``bf_first``. Spirula-BDU specification, section
                                                             10.

S6   New configuration reached the detector while  medium    Each slice takes the configuration with the       Bench run config, case config.
     the last samples of the old ping were still             first-pair mark, which travels in order with the
     in the pipeline. The new gate arrived about             slots, and applies it from the first slot of the
     4 cycles after ``bf_first`` and the last lag            new ping. The old ping's slots and its walk keep
     sum of beam 255 about 15 cycles after it, so            the old configuration. Spirula-BDU
     sample 999 of the last beams was judged with            specification, sections 4.4 and 10.
     the new gate.
===  ============================================  ========  ================================================  ==================================

The budgets recomputed and found closed in the first review were the
512x64 read at the slow corner (about 0.69 ns of slack before the 0.3 ns
of useful clock skew of the SRAMs is counted), SRAM hold (1.05 ns at slow
and 0.41 ns at fast), the one-cycle broadcast, the port budgets, the macro
areas and access counts, and the IR split.

2 Outline revision
==================

After the first full pass the outline was set again from the starting
utilization of each partition, and the hub was narrowed. That revision got
its own review against the requirements and the layout as built. The
following table gives its findings in the same form.

===  ============================================  ========  ================================================  ==================================
id   failing case                                  severity  fix in the specification                          covered by
===  ============================================  ========  ================================================  ==================================
H1   A goal of 7.09 mm2 added a hub of 291 um,     high      One rule for the outline: each slice at its own   The top's whole sign-off run under
     taken from its area alone, to slices at 62%             62% outline, a hub of 417.12 um set by its two    the die-area goal, and the
     and left out the 20.16 um strip east of                 turned SRAMs with their keep-outs and a 130 um    floorplan check, which measures
     slice 3. Slices at 62% on their 1,495.68 um             logic column, the east strip, the south channel   each partition's starting
     pitch then left 281 um for a hub whose two              and the core margins. The die is at most          utilization
     turned SRAMs and keep-outs alone take                   7,250,000 um2. Spirula-BDU top-level physical     (``make check-floorplan``).
     287.56 um.                                              design, section 2.

H2   With the present slices a 7.09 mm2 goal left  medium    The goal of 7,250,000 um2 leaves about 142 um of  The same run, and the floorplan
     one site column of margin on a 417.12 um                hub width in hand with the present slices.        check's die-area rule.
     hub, so a slice abstract 0.48 um wider                  Spirula-BDU top-level physical design, section
     would have missed it.                                   2.2.

H3   The plan offered the hub SRAMs turned or      medium    One arrangement: the table turned along the west  Placement and global route of the
     stacked, and neither stacked (1,216 um of a             edge at the north with its pins facing east and   new hub, the trial detailed route
     1,122.66 um core) nor an upright table                  the APB pins below it, the buffer turned along    at both SRAMs, and the floorplan
     (436.64 um with its keep-outs) fits. The                the east side with its pins facing west. The      check's case that refuses an
     floorplan check and the placement script                placement script and the floorplan check follow.  upright table
     accepted the table only upright.                        Spirula-BDU top-level physical design, section    (``make check-floorplan-bad``).
                                                             3.

H4   A turned table's Metal4 supply stripes run    medium    Both turned SRAMs are fed from TopMetal1 straps   The flow's unconnected-supply
     parallel to the Metal5 straps, so no via                with stacked vias down to Metal4, over the        check after the grid, the sign-off
     forms, and the grid script defined the                  periphery band and the array band. Spirula-BDU    command's grid check, and its IR
     table's grid for upright orientations only,             top-level physical design, section 7.             drop run of the top.
     which leaves a supply unconnected.
===  ============================================  ========  ================================================  ==================================

The review of the revision found that a 417 um hub holds both SRAMs, the
``det_*``, ``bf_*`` and west pins and its logic at about 32% starting
utilization, that the SRAM read and APB paths keep their margins, and
that the gaps stay under 20 um.

3 Release 1.3
=============

The change of release 1.3 (record bit 4 ``uncalibrated`` and ``ID``
version 2) was reviewed from the specification and the change alone,
before its RTL was written, by a reviewer with no part in it. The
following table gives the findings in the same form. The fixes are in
the Spirula-BDU specification, section 8, and the interface
specification, sections 2 and 3, as they now stand.

===  ============================================  ========  ================================================  ==================================
id   failing case                                  severity  fix in the specification                          covered by
===  ============================================  ========  ================================================  ==================================
N1   ``CONTROL`` bit 1 cleared while ping P's      high      Calibration on or off is ``CONTROL`` bit 1 of     Hub unit test
     records are still read out. The text ("for              the active configuration of the record's ping,    ``case_uncalibrated`` (on, off, on,
     this record", "the same sample of the                   staged when its ``bf_first`` was accepted. A      off, on, each change written
     enable") let a reader expect bit 4 to flip              write after that ``bf_first`` applies from the    inside the ping before). Bench runs
     within P, and "sample" also means a beam                next ping, even during the readout. Range,        calib (case ``clamp``, off to on)
     sample there.                                           ``weak``, ``clamped`` and ``uncalibrated`` all    and config (on to off).
                                                             use that setting.

N2   ``CONTROL`` resets with calibration off, so   medium    Release notes and integration notes: a formatter  Bench run workload and every case
     after power-up and every APB reset each                 that expected bit 4 to be 0 finds it set in       with calibration off (records
     found record reads bit 4 = 1, which breaks a            every found record while calibration is off,      compared bit for bit); hub unit
     formatter that expects bits 7:4 to be 0.                the reset value.                                  test's APB-reset case.

N3   The range row said "calibrated range" beside  medium    Range row: calibrated unless ``uncalibrated`` is  The bench's per-record check: a
     a bit 4 that says it is raw, and the                    1, 0 when not found. ``weak`` row: calibration    record with bit 4 is found, has
     ``weak`` row left out "calibration on", so              on and quality below ``min_quality``. Bit 4       calibration off for its ping and
     ``weak`` = 0 with bit 4 = 1 read as a                   never reads 1 with ``weak`` or ``clamped``.       no clamp flag. Exact comparison of
     passed quality.                                                                                           every record with the model.

N4   "Only record bit 3" tells releases apart      medium    Bit 3 tells release 1.0 from 1.1 and 1.2 only.    Bench run registers (``ID`` =
     overclaimed, gave no ``CALIB`` word and                 The probe writes ``CALIB`` = 0x00800000 (offset   0x53420208), hub unit test ``ID``
     did not say that bit 4 = 0 on a version 1               -2^23, ``min_quality`` 0) and reads records with  read. The 1.0 to 1.2 sources keep
     part says nothing.                                      a range below 2^23. Bit 4 says nothing on a       0x53420108.
                                                             version 1 part.

N5   For pings shorter than 16 samples it was not  low       Their flags still follow section 8 for the        The bench's per-record check runs
     said whether the flags are payload.                     ``found`` and dropped values they carry           on every record, burst case
                                                             (section 7).                                      included.

N6   With three or more pings owed the hub reads   low       None: the flag is gated by ``found``, which is 0  Hub unit test (dropped ping with
     another ping's enable; harmless only                    in every record of such a walk.                   calibration off). At the top only
     because those records are dropped.                                                                        the stalls run reaches dropped
                                                                                                               records with calibration off, and
                                                                                                               no check requires them there.

N7   In a monitor record bit 4 is ``im[4]``, and   low       Monitor records are unchanged, and their bit 4    Bench run monitor (monitor on,
     the fix shares that output flop with the                is bit 4 of ``im``.                               calibration off) compares every
     monitor path.                                                                                             monitor record with the model.

N8   "Version 2 from release 1.3" implies every    low       "Version 2 in release 1.3". Version 2 changes     Equivalence of the release 1.3
     later release reads 2, and version 2 changes            read-data bits 8 and 9 of the metal fix; it was   netlist with the release 1.3 RTL,
     two read-data bits where 3 would change one.            kept, as the spares allow it.                     bench run registers.
===  ============================================  ========  ================================================  ==================================

The plan of release 1.3 was read by a reviewer before it was written
down. Its findings follow.

===  ============================================  ========  ================================================  ==================================
id   failing case                                  severity  fix in the plan                                   covered by
===  ============================================  ========  ================================================  ==================================
M1   ``[frozen] layers`` planned as the layers     high      ``layers`` lists every routing and cut layer      The whole run of ``bdu_metal_eco``
     that may change, while the command judges               that the fix must not change. Spirula-BDU         with ``layers`` in, and the mask
     each listed layer as unchanged.                         top-level physical design, section 14.            list.

M2   A patch derived from the release 1.1          high      The fix is written against the netlist of the     Equivalence with the release 1.3
     resynthesis binds to gates of the same name             final release 1.2 top, with new nets named        RTL, the plan script's comparison,
     but another function in the 1.2 layout, and             ``meco_*``, and the stage checks the master of    and the stage seen to stop on a
     a new net named like a 1.1 patch net is                 every cell that it joins.                         wrong master.
     joined to it.

M3   Release 1.3 patches in ``eco/*.patch`` turn   high      They lie in ``eco/1.3``, which the 1.1 recipe     ``make signoff`` rebuilding the 1.1
     the release 1.1 copy into 1.3.                          does not read. The 1.3 recipe applies the 1.1     and 1.2 GDS bit for bit with their
                                                             patches first.                                    equivalence.

M4   "1.1 and 1.2 cannot be told from 1.0 by       low       The interface specification says how record bit   The notes as written.
     software" is false through record bit 3.                3 tells them apart.
===  ============================================  ========  ================================================  ==================================

4 Release 1.4
=============

The 137.5 MHz grade of release 1.4 was planned from a reading of the
release 1.3 RTL at 7.27 ns, and the plan (Spirula-BDU specification,
section 12, and the physical designs, slice section 8 and top section 15)
was reviewed before any change by a reviewer with no part in it. The plan
as filed had been read once before (S1 to S5). The following table gives
both sets of findings with the answer and the test or run that covers
each.

===  ==================================================  ========  ==================================================
id   finding                                             severity  answer and coverage
===  ==================================================  ========  ==================================================
S1   The hub SRAMs' enable follows ``det_ready`` and     high      Not borne out: the enables keep 0.485 and 0.516 ns
     was estimated at 0.57 ns before any lead, a miss              at leads of 0.995 and 0.992 ns, about 1.48 ns
     of 0.36 ns at a 0.93 ns lead.                                 before the lead (top section 15.2). Covered by the
                                                                   path record and the top's whole run.
S2   The feed-through budget kept in nanoseconds         medium    Budgets derived again from the grade's top (slice
     leaves 0.33 ns for an arc of about 0.87 ns.                   section 8.3). Covered by the slice's and top's
                                                                   whole runs, flat timing, the arc check and the
                                                                   broadcast check.
S3   A cycle between the sum write and ``det_*`` would   medium    No cycle is added anywhere; the probe's latency
     part the bench's latency from the probe's.                    equals the bench's, 16 cycles (``make
                                                                   probe-fast``).
S4   The frozen outline leaves about 8,300 um2 under     medium    No register is added; the grade's starting
     the 62% rule, less than one register across the               utilization of 63.9% is reported as a figure in
     lanes' products.                                              its fixed outline (slice section 8.4). Covered by
                                                                   the floorplan check and its bad cases.
S5   Moving earlier releases out of CI drops the flow    low       CI keeps the flow of all eight levels through
     at every level.                                               detailed routing; only earlier releases' extra
                                                                   checks move to ``make signoff``.
R1   Sign-off removes the common clock path's derate,    high      Own arc check on the final slice, each arc held to
     so its feed-through check lets the arc take about             0.88 ns (worst 0.859 ns), with a bad case at
     1.03 ns and holds nothing to 0.88 ns.                         0.70 ns (``make checks-fast``).
R2   The grade slice fails the spare check's reach.      high      Three placements tried; the reach miss stands in
                                                                   the open items with its figures, at both levels.
R3   Neither the top's timing nor flat timing compares   medium    Broadcast check: the arrival at every slice's west
     the broadcast's arrival at slice 3 with its                   edge against the input budget (worst 3.484 ns of
     budget.                                                       3.8), with a bad case at 3.4 ns. It found the first
                                                                   budget of 3.6 ns exceeded by 0.029 ns.
R4   Register paths, the power memory, the detection     medium    Added to the path record, SRAM by SRAM; hold is
     state read, clock-gate enables and hold are                   given from the flow's and the flat timing.
     missing from the record.
R5   The clock-tree column was timed with ideal          medium    The record now propagates clocks from the tree on.
     clocks.
R6   The window and sum read slacks were put on the      medium    Each SRAM now has its own read, input and lead
     wrong banks.                                                  (slice section 8.2).
R7   The ``A_MEN`` breakdown did not add up.             medium    Broken down step by step, with the derate's part
                                                                   (top section 15.2).
R8   Several figures did not match the build.            low       Taken again from one build (commit of the run
                                                                   record); the 1.2 arc measured by the arc check.
R9   Hand-off, comparison, top sign-off and the          medium    Run, and recorded in the run record of the grade.
     earlier GDS after the script changes had not run.
R10  Figures came from layouts rebuilt while a run       medium    Every figure of the release comes from one build,
     read them.                                                    and the whole runs were started again on it.
R11  The bench's waivers are broad.                      medium    The failing run stays, listed with its cause; it is
                                                                   not swapped for a passing seed. Mutants of the
                                                                   grade are not judged while it fails.
R12  What a chip team needs is missing.                  medium    Integration datasheet, section 14: views and their
                                                                   comparison, insertion delay, power, IR, scan,
                                                                   spare lists, how a grade is told.
R13  ``--fixed-outline`` enforced no placed ceiling.     low       The ceiling stands 8 points above the grade's own
                                                                   start, with a bad case.
===  ==================================================  ========  ==================================================

5 Release 1.4 sign-off
======================

5.1 Plan
--------

The plan for the grade's sign-off was read by a reviewer before it was
filed. It covers the bench's reset checks at any ``clk`` period, the
metal fill at every level and the grade's spare reach. The following
table gives the findings.

===  ==================================================  ========  ==================================================
id   finding                                             severity  answer and coverage
===  ==================================================  ========  ==================================================
T1   A check at a rising ``clk`` edge brings the race    high      Every check that reads a port against ``rst_n``
     back when ``rst_n`` falls in that time step, and              judges it after the time step of the fall. The
     7.27 and 8.0 ns alone cannot show it, since at                directed run ``reset_edges`` drops ``rst_n`` on
     7.27 ns rising edges are odd multiples of 5 ps                both edges at 7.27, 7.30 and 8.0 ns, and every run
     and every reset event a multiple of 10 ps.                    of the bench runs at 7.30 and 7.40 ns too (run
                                                                   record of the bench's reset checks).
T2   Judging "from the first ``clk`` edge" would         medium    The rule of the specification, section 11, stays,
     contradict the 0.5 ns of ``check_outputs_cleared``,           and so does the 0.5 ns. The bad copies are judged
     and a bad copy would be caught by that check                  by the fixed checks' own messages in paths with no
     rather than the fixed one.                                    ``check_outputs_cleared`` (``make
                                                                   bench-reset-bad-fast``).
T3   Once ``reset_both`` passes, CI gains the grade's    medium    CI keeps the grade's mutants. The release 1.0
     mutant run, about 12 minutes.                                 bench, mutants, early and own checks and probe
                                                                   move to ``make signoff``, beside the whole run
                                                                   that judges the same bench and mutants. The CI
                                                                   time stands in the release record.
T4   With the spare reach listed, every level could      medium    The fourth placement meets the reach at both grade
     give SIGNOFF PASS while an own check fails, and               levels, so no own check is listed. Had it not, the
     the README would claim a sign-off that the                    README would have said that the grade was not
     requirements do not grant.                                    signed off.
T5   The lock compares whole files, so once the bench    medium    The patches are laid anew by
     patches leave it, nothing holds their hunks on                ``scripts/rebase_bench_patches.py``, which fails
     the locked package.                                           where those hunks would change. They are byte for
                                                                   byte as before, and the run record gives the diff
                                                                   of both patches.
===  ==================================================  ========  ==================================================

5.2 The bench's reset checks
----------------------------

The fault itself is given first. The bench's change was then read twice
against the specification, section 11, by a reviewer with no part in it,
the second time after the first reading's findings had been answered.
The following table gives the fault and the findings of both readings.

===  ==================================================  ========  ==================================================
id   finding                                             severity  answer and coverage
===  ==================================================  ========  ==================================================
F1   At 7.27 ns the release sweep drops ``rst_n`` on     high      The falling-edge checks judge after the time step
     falling ``clk`` edge 88,295, and the check there              of the fall, one step of the time precision later
     reads ``bf_ready`` in the same time step, before              at an edge in that step. ``reset_both`` at 7.27 ns
     the cleared register shows. The bench assumed a               passes, where it failed before.
     4 ns grid of ``clk`` edges.
B1   The clamp case of the release 1.1 bench still       medium    Changed to the quarter-period reset phase in its
     releases 2 ns after a falling edge, so at 7.27 to             patch; every release there is taken exactly.
     7.40 ns one of its releases is never timed
     exactly.
B2   At a half period that is not a whole number of      medium    The clock times each edge from the start of the
     picoseconds the clock drifts by 1 ps a period, so             run.
     a release 16 cycles after its drop loses its
     exact timing (7.2727 ns).
B3   The wrap of the offset from the last rising edge    low       Widened to 2 ps, one rounding of the clock either
     allows less than the 1 ps rounding of the clock.              way.
B4   The traffic drops of the directed run do not make   low       Each drop now meets ``bf_ready`` high (a readout
     sure that ``bf_ready`` is high, so a bench without            drop ``det_valid`` high), and the run fails if it
     the fix passed them.                                          does not. A copy of the bench without the fix now
                                                                   fails on a traffic drop.
B5   The ``pclk`` phase comes only from the seed, and    low       The reset runs repeat from three more seeds (3.30
     every sign-off run has one fixed phase.                       to 3.90 ns over the sweep), and ``+pclk_phase_ns``
                                                                   sets the phase: ``release_gap`` runs at 7.30 ns
                                                                   with 3.65 ns, which drops ``rst_n`` on rising
                                                                   edges.
B6   At some periods (7.54 to 7.95 ns) the APB sweeps    low       Noted. Both outcomes are accepted by those checks,
     set ``presetn`` and ``rst_n`` events exactly on               and ``reset_apb`` and ``reset_core`` pass at 7.70
     ``pclk`` edges.                                               ns. No period in that range is run by the sweep.
B7   The delays that end on an edge do not change the    low       Each delay is now set before the clock sets its
     order of the processes in the simulator, so the               own, and the run shows ``clk`` still 0 at the
     directed run shows only one order.                            rising-edge drop that ends a delay and 1 at the
                                                                   falling one.
B8   A drop on a falling edge skipped that edge's        low       That edge now judges the outputs one step of the
     check, so a copy that clears at the next rising               time precision later; the ``det_valid`` copy is
     edge looked correct there.                                    refused at every readout drop.
B9   The new rising-edge check was never seen to fail.   low       Two more bad runs: the ``bf_ready`` copy in
                                                                   ``reset_both`` and the ``det_valid`` copy in
                                                                   ``reset_core`` are refused with its messages.
B10  The patch script rewrote each patch as it went,     low       It writes both patches once both are laid. The
     and the verification plan still described the               plan's text and the record are corrected.
     two ``pclk`` phases through the 4 ns grid.
B11  The exactness of the directed drops is judged to    low       Kept, since periods whose half period is not a
     2 ps.                                                         whole number of picoseconds round each edge. At
                                                                   7.27, 7.30 and 8.0 ns every drop lands exactly.
===  ==================================================  ========  ==================================================
