.. ======================================================================
.. mutants_coverage.rst : mutant and coverage runs of the bench
.. ======================================================================

=================================
Run record: mutants and coverage
=================================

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
