.. ======================================================================
.. mutants_coverage.rst : mutant and coverage runs of the bench
.. ======================================================================

=================================
Run record: mutants and coverage
=================================

1 First runs
============

The sign-off command's mutant and coverage checks were run on the top's
configuration with the twelve bench runs.

Coverage of the RTL by all runs was 99.2% of lines (1,176 of 1,185) and
97.3% of branches (475 of 488), against 90% for each. Thirteen places were
not reached, among them the saturation of the 16-bit counters, the upper
clamp of the calibrated range and the owed-ping counter at 255, which need
more pings or samples than a 40 s bench holds. With the cases ``owed`` and
``burst`` (below) coverage is 99.24% of lines and 97.52% of branches, and
the owed-ping counter reaches 255.

The first mutant run passed its bars (26 of 30 over all modules, 18 of 20
in control logic) with six survivors. Each got a better test where one
exists.

=========  ==========================================  ===============================================
survivor   mutant                                      outcome
=========  ==========================================  ===============================================
20         APB clock mux input inverted                caught: APB outputs must change just after a
                                                       rising ``pclk`` edge
22, 29     one bit of the pending and active gate      not caught: the new ``gate`` case flips every
           end inverted at the register output         gate bit in the model, but the mutated register
                                                       toggles each cycle while it holds, and every read
                                                       falls on the parity at which it shows the true
                                                       value (the slot phase rule)
91         ingress hold counter without reset          not caught: it counts down while ``rst_n`` is
                                                       low, and the minimum reset of 16 cycles empties
                                                       it; the new check that ``bf_ready`` rises within
                                                       6 edges of release passes under the mutant
7          estimate's beam register without reset      not caught: every reader acts only with
                                                       ``est_valid``, which is loaded on the same edge
111        first mark stuck at 1 for the gate start    not caught: the pending value then differs only
                                                       during the 6-cycle mark delay, in which only a
                                                       ping ended at its first sample can read it, and
                                                       such a ping can accept no crossing
30         top bit of the detector's new position      not caught: it is set only by a crossing more
           offset stuck at 0 (pipelined detector)      than 32,768 samples after the last, a ping of
                                                       8.4 million pairs
=========  ==========================================  ===============================================

After the new tests the check passes with 26 of 30 and 18 of 20 on the
current RTL, at its bar for all modules. The new tests were each run by
hand against survivors 22, 29, 91, 7 and 111 with all twelve runs, and
none failed.

2 Slice check and owed pings
============================

The slice's own mutant check draws from the slice's modules alone and
runs the same bench. On the RTL of the freeze it caught 25 of 30 (83.3%,
bar 85%) and 19 of 20 in control logic. The two mutants of
``walk_all_dropped`` survived because the long stall of run ``stalls``
ended before a second ping had ended, so no walk started with two pings
owed. Run ``stalls`` now ends with the cases ``owed`` and ``burst``
(four short pings with different records per ping, and 256 pings of one
pair that bring the owed-ping count to 255). The check then caught 27 of
30 (90%) and 20 of 20 (``signoff run signoff/bdu_slice.toml --only
mutants``), and the top's check still passed with 26 of 30 and 18 of 20.

=========  ==========================================  ===============================================
survivor   mutant                                      outcome
=========  ==========================================  ===============================================
28, 108    ``walk_all_dropped`` stuck at 0             caught by case ``owed``: ping 1 arrived without
                                                       the dropped flag and with another ping's record
29         ``owed == 255`` compared with 191           caught by case ``burst``: 49,152 of 65,536
                                                       records arrived and PINGS read 0xC0
1          bit 15 of ``est_sample`` stuck at 0         not caught: it needs a ping of 32,769 samples
                                                       (16.8 million cycles, about 6 to 9 minutes of
                                                       the bench)
12         first stage of the reset synchronizer       not caught: the slice leaves reset one cycle
           stuck at 1                                  earlier, and by reading of the RTL it is idle
                                                       then, so no test was found
15         ``rec_found`` stuck at 1 in the record's    not caught: by reading of the RTL, a beam that
           position field                              is not found holds position 0, so the record is
                                                       the same either way
=========  ==========================================  ===============================================

With ``burst`` the owed-ping count reaches 255, but a further ping that
is lost beyond it is still not tried. The specification says the hub
counts such a ping with the drops, and does not say whether the count
rises by 1 or by 256.

3 Survivors at RTL freeze
=========================

Both levels' mutant checks were run on the frozen RTL with the bench of
the previous commit, then again with the new release checks. The draw
is the default one, so both pairs of runs drew the same mutants. The
commands were:

.. code-block:: text

   signoff run signoff/bdu_slice.toml --only mutants -j 6 --out build/mut/slice
   signoff run signoff/bdu.toml --only mutants -j 6 --out build/mut/top
   signoff run signoff/bdu_slice.toml --only mutants -j 6 --out build/mut/slice_after
   signoff run signoff/bdu.toml --only mutants -j 6 --out build/mut/top_after

The figures of the four runs are given in the following table.

=======  ====================  =================  =================  ===========================
level    bench                 all modules        control logic      survivors
=======  ====================  =================  =================  ===========================
slice    previous              27 of 30 (90.0%)   20 of 20 (100%)    1, 12, 15
slice    with release checks   27 of 30 (90.0%)   20 of 20 (100%)    1, 12, 15
top      previous              26 of 30 (86.7%)   18 of 20 (90.0%)   4, 7, 28, 30; 91, 111
top      with release checks   26 of 30 (86.7%)   18 of 20 (90.0%)   4, 7, 28, 30; 91, 111
=======  ====================  =================  =================  ===========================

The bars are 85% of all modules and 70% of control logic at both levels.
The twelve runs took 27.5 s of bench time before and 26.8 s after, summed
over the runs of the slice check's mutant-free build.

3.1 Release checks
------------------

The release edges were not given before. The specification gave only
"no later than the 6th rising clk edge" for ``bf_ready``, which also holds
when a synchronizer stage is lost. Section 11 of the Spirula-BDU
specification now gives edge 5 of ``rst_n`` for ``bf_ready`` and edge 4
of ``presetn`` for the first APB access, for a reset that rises at least
a quarter period before edge 1. It also states that no port shows a
slice's release.

The bench has two new checks, listed in the following table. Each was
run against a scratch copy of the RTL under ``build/mut/scratch/`` with
the change applied by hand, with all twelve runs built from the bench of
the previous commit and from the new one.

==============================  ======================================  ===================  ===================
check                           scratch change                          previous bench       new bench
==============================  ======================================  ===================  ===================
``bf_ready`` rises at edge 5    first stage of the hub's core           12 runs pass         12 runs fail
of each release (every run)     synchronizer read as 1 (``hc``)
first access completes at       first stage of the APB synchronizer     12 runs fail         12 runs fail
edge 4 of ``presetn``           read as 1 (``ha``)
(``reset_apb``)
same                            APB synchronizer of three stages        12 runs pass         ``reset_apb`` fails
                                (``ha3``)
both                            first stage of a slice's synchronizer   12 runs pass         12 runs pass
                                read as 1 (``s12``, survivor 12)
==============================  ======================================  ===================  ===================

The failing lines were:

.. code-block:: text

   hc:  BENCH ERROR at 240000 edge 30: bf_ready high 4 rising clk edges after rst_n rose, not before edge 5 expected
   ha3: BENCH ERROR at 845000 edge 106: first access after presetn completed at rising pclk edge 5, edge 4 expected
   ha:  BENCH ERROR at 40233000 edge 5029: APB read of 014: no apb_pready after 2000 cycles

The lost first stage of the APB synchronizer was already caught, because
every access that needs the core hangs after the power-up reset, so the
new APB check could only be seen to fail on ``ha3``. With the new bench
every release of ``rst_n`` in the twelve runs was timed to the edge, 35
of them in ``reset_core`` at the minimum reset length.

3.2 Survivors left
------------------

No survivor of the draw is one of the hub's synchronizers, so the new
checks kill none of them. The following table gives each survivor and
what a test would need.

=========  ===========================================  ============================================================
survivor   mutant                                       what a test would need
=========  ===========================================  ============================================================
slice 1    bit 15 of ``est_sample`` stuck at 0 in the   a ping of 32,769 samples (8.4 million pairs, 134 ms of
           first-slot test                              simulated time, about 7 minutes of the bench)
slice 12   first stage of the slice's reset             no port shows it. The slice leaves reset at edge 1 of
           synchronizer stuck at 1                      ``rst_n`` instead of 2, while the hub is in reset up to edge
                                                        4, and the slice is idle until the hub sends it a pair
slice 15   ``rec_found`` stuck at 1 in the record's     no port shows it. See below
           position field
top 4      bit 7 of slice 0's pending gate end          a read an odd number of cycles after the register loads,
           inverted at the register output              which the slot phase rule never gives
top 28     bit 2 of slice 1's active gate end           the same as top 4
           inverted at the register output
top 7      estimate's beam register without reset       none: every reader acts only with ``est_valid``, which is
                                                        loaded on the same edge
top 30     top bit of the detector's position offset    a crossing more than 32,768 samples after the last, so a
           stuck at 0                                   ping of more than 32,768 samples, as for slice 1
top 91     ingress hold counter without reset           a core reset shorter than 8 cycles after a pair with both
                                                        marks. The counter runs down while the hub is in reset, at
                                                        least 20 edges at the specification's minimum of 16 cycles,
                                                        and starts from at most 12
top 111    first mark stuck at 1 for slice 1's          none: the pending gate start then differs only in the mark
           pending gate start                           delay after a ``bf_first``, where only a ping ended at its
                                                        first sample can read it, and such a ping accepts no
                                                        crossing
=========  ===========================================  ============================================================

A register whose output is inverted (top 4 and 28) holds through its own
feedback, so it toggles while it holds and shows its true value in every
second cycle. Every broadcast leaves on one parity of the ingress's
phase bit, so every read falls in the cycles that show the true value.

The position field of a record that is not found (slice 15) is settled.
The slice's record has ``pos`` = 0 when not found or dropped
(Spirula-BDU specification, section 6.3), and ``det_data`` has a range of
0 whenever ``found`` is 0 (section 8). The bench compares every record
of a ping of 16 samples or more with the model in full. On a scratch copy
whose calibration drops its not-found case (``cm``), 11 of the 12 runs
failed, for example ``calib`` with

.. code-block:: text

   BENCH ERROR at 181248000 edge 22656: ping 0 beam 17: record 0002020011000000, expected 0000000011000000

The mutant itself stays hidden for two reasons. The hub replaces the
range by 0 whenever ``found`` is 0, whatever the slice sends, and the
slice's field differs only for a state word with ``found`` = 0 and a
non-zero ``pos``, which no slot writes. Only power-up contents leave such
a word, in a beam that no slot of the ping has written. A test would need
the slice's own ports, random SRAM contents and a ping shorter than one
sample.

3.3 Reset release hazard
------------------------

While the lost APB synchronizer stage (``ha``) was being examined, the
same symptom was found on the unchanged RTL. With both resets low, a
release of ``rst_n`` 21 to 23 ns after ``presetn`` (``presetn`` 1 ns
after a ``pclk`` edge, ``clk`` at 8 ns) leaves every access that needs
the core waiting until the next reset. A longer sweep to 31 ns, run once
from a scratch copy of the bench, also hung at 24 to 27 and 29 to 31 ns,
as the ``clk`` edges fell. The hub's core synchronizer then releases
less than one ``clk`` period before ``pclk`` edge 3 of ``presetn``. The
pclk side shows the core as up from its reset value, never sees it in
reset, and raises the configuration resend at edge 3. The core samples
that request high at its first edge out of reset, and its copy of the
previous request, reset to 1, keeps it from firing. Neither specification sets an order on
the two releases.

The RTL was not changed for these runs. The run ``+test=release_gap``
swept the offset from 0 to 23 ns and failed with 3 of 24 offsets hung. It
was kept out of the twelve sign-off runs, since those must pass with no
mutant on. The hazard was fixed afterwards in the hub's registers
(section 5).

.. code-block:: text

   NOTE release_gap: FRAMING read hung with rst_n released 21 ns after presetn
   NOTE release_gap: 3 of 24 offsets left the core unreachable
   BENCH FAIL

Both new checks and ``release_gap`` also ran in the simulator, with the
same results (``reset_apb`` and ``reset_core`` passed, ``release_gap``
failed with 3 of 24 offsets hung).

4 Bench and coverage after the new tests
========================================

The bench and coverage were run once more at both levels with the new
bench:

.. code-block:: text

   signoff run signoff/bdu.toml --only lock,design,bench,coverage -j 6 --out build/mut/top_bench
   signoff run signoff/bdu_slice.toml --only lock,design,bench,coverage -j 6 --out build/mut/slice_bench

Both passed. The figures are given in the following table.

=======  ========================  ======================  ======================================
level    lines                     branches                bench figures
=======  ========================  ======================  ======================================
top      99.24% (1,179 of 1,188)   97.52% (472 of 484)     ``stall_cycles`` 0,
                                                           ``pair_interval_cycles`` 2,
                                                           ``pairs_accepted`` 32,768,
                                                           ``pair_latency_cycles`` 16
slice    100% (756 of 756)         99.03% (305 of 308)     the same
=======  ========================  ======================  ======================================

The slice's three branches not reached are the test-mode arm of
``reset_sync`` and two saturation arms of ``slice_detect``. The gate-level
runs, equivalence and the rest of sign-off were not run for this change,
which touches only the bench and the documents.

5 Reset release fix
===================

The hang of section 3.3 is fixed in the hub's register block at commit
``802e739``. After an APB reset the request side raises no request to
the core until its view of the core reset has been sampled twice, so a
core that leaves reset in the same few cycles sees the request low
first. The Spirula-BDU specification, section 11, now states that the
two resets may be released in either order and at any time apart, and
that every access that needs the core then completes.

The release sweep is now part of the sign-off run ``reset_both``, after
its last case, because that run is the one that releases both resets.
It releases ``rst_n`` from 24 ns before to 39 ns after ``presetn`` in
1 ns steps, once after ``pclk`` edges of each phase against ``clk``
(128 releases), and reads ``FRAMING`` after each. Every read must
complete with read data 0 and no ``apb_pslverr``. A read that hangs
fails the run at the bench's limit of 2000 wait states. The run
``+test=release_gap`` makes the same sweep alone.

5.1 Before and after
--------------------

Both runs were made in the simulator with seed 1, on the current RTL and
on a scratch copy whose register block is the one of commit ``a89e485``
(``build/mut2/old_rtl/``). The results are given in the following table.

===============  =========================================  ===============================
run              register block of ``a89e485``              current RTL
===============  =========================================  ===============================
``reset_both``   BENCH FAIL, stopped at the error limit     BENCH PASS, 0 of 128 releases
                 after 10 hung reads                        hung
``release_gap``  BENCH FAIL, stopped at the error limit     BENCH PASS, 0 of 128 releases
                 after 10 hung reads                        hung
===============  =========================================  ===============================

The first lines of the failing ``reset_both`` were:

.. code-block:: text

   BENCH ERROR at 765334000 edge 95667: APB read of 014: no apb_pready after 2000 cycles
   NOTE reset_both: FRAMING read hung with rst_n released at 24 ns from presetn, pclk 7.65 ns after clk
   ...
   SUMMARY test=reset_both cases=5 pairs=36272 detections=1536 monitor=1112 errors=10 edges=149944
   BENCH FAIL

A scratch copy of the bench with the error limit raised to 1000 counted
every hang of ``release_gap`` on the old register block. At each of 13
bench seeds, which gave ten ``pclk`` phases from 3.30 to 3.90 ns, 16 of
the 128 releases hung. They were 24 to 31 ns after ``presetn`` where the
``pclk`` edge lay 7.3 to 7.9 ns after a rising ``clk`` edge, and 20 to
27 ns where it lay 3.3 to 3.9 ns after one. Each window is one ``clk``
period wide and lies inside the sweep. No release of ``rst_n`` before
``presetn`` hung.

5.2 Sign-off figures
--------------------

Both levels' bench, coverage and mutant checks were run on the current
RTL with the new bench. The commands were:

.. code-block:: text

   signoff run signoff/bdu.toml --only lock,design,bench,coverage -j 6 --out build/mut2/top_bench
   signoff run signoff/bdu_slice.toml --only lock,design,bench,coverage -j 6 --out build/mut2/slice_bench
   signoff run signoff/bdu.toml --only mutants -j 6 --out build/mut2/top_mutants
   signoff run signoff/bdu_slice.toml --only mutants -j 6 --out build/mut2/slice_mutants

All four passed. The bench and coverage figures are given in the
following table.

=======  ========================  ======================  ===========================
level    lines                     branches                bench time (12 runs)
=======  ========================  ======================  ===========================
top      99.50% (1,185 of 1,191)   97.74% (475 of 486)     20.0 s
slice    100% (756 of 756)         99.03% (305 of 308)     19.7 s
=======  ========================  ======================  ===========================

The bench time is the sign-off command's ``rtl_simulation_s``. The
sweep adds 160 us of simulated time to ``reset_both``, which took 1.94 s
against 1.83 s without it. The bench figures are ``stall_cycles`` 0,
``pair_interval_cycles`` 2, ``pairs_accepted`` 32,768 and
``pair_latency_cycles`` 16, as in section 4.

The top's coverage was 99.24% of lines and 97.52% of branches in
section 4. Six lines are now not reached, against nine. The branch at
``rtl/bdu_ingress.sv:269`` and the else arm of line 293 are now reached,
and the then arm of line 293 is not. These changes and the rise of ``monitor_latency_p0_cycles`` from 15 to 16 came
with the RTL and not with the sweep. The bench of commit ``802e739`` was
run on the current RTL from an export of the repository under
``build/mut2/head_tree/`` (``signoff run signoff/bdu.toml --only
bench,coverage -j 6``, output folder ``build/mut2/head_cov``). It gave
the same lines, branches and places not reached as the new bench, a
``monitor_latency_p0_cycles`` of 16 and a ``reset_both`` of 1.83 s. In
the simulator, run ``monitor`` gave a largest latency of 15 in case
``monitor`` with the old register block and 16 with the new one. That
change was not examined further. The figure has no limit of its own,
and ``pair_latency_cycles``, which has one, stays at 16.

The mutant figures are given in the following table.

=======  =================  =================  ===========================
level    all modules        control logic      survivors
=======  =================  =================  ===========================
top      26 of 30 (86.7%)   18 of 20 (90.0%)   4, 7, 28, 30; 91, 111
slice    27 of 30 (90.0%)   20 of 20 (100%)    1, 12, 15
=======  =================  =================  ===========================

The top's draw is the one of section 3, with only the line numbers in
the register block moved, and the slice's draw is unchanged. Every
verdict is the same as in section 3. None of the survivors lies in the
register block, so the sweep kills none of them, and the survivors of
section 3.2 stand as written there.

The gate-level runs, equivalence and the rest of sign-off were not run
for this change. The old register block was run in the simulator only,
not under the sign-off command.
