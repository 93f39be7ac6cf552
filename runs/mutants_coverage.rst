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

The RTL is frozen and was not changed. The run ``+test=release_gap``
sweeps the offset from 0 to 23 ns and fails with 3 of 24 offsets hung. It
is not one of the twelve sign-off runs, since those must pass with no
mutant on, and stays in the bench as a listed miss.

.. code-block:: text

   NOTE release_gap: FRAMING read hung with rst_n released 21 ns after presetn
   NOTE release_gap: 3 of 24 offsets left the core unreachable
   BENCH FAIL

Both new checks and ``release_gap`` also ran in the simulator, with the
same results (``reset_apb`` and ``reset_core`` pass, ``release_gap``
fails with 3 of 24 offsets hung).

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
