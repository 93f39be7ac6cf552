.. ======================================================================
.. mutants_coverage.rst : mutant and coverage runs of the bench
.. ======================================================================

=================================
Run record: mutants and coverage
=================================

The sign-off command's mutant and coverage checks were run on the top's
configuration with the twelve bench runs.

Coverage of the RTL by all runs is 99.2% of lines (1,176 of 1,185) and
97.3% of branches (475 of 488), against 90% for each. Thirteen places are
not reached, among them the saturation of the 16-bit counters, the upper
clamp of the calibrated range and the owed-ping counter at 255, which need
more pings or samples than a 40 s bench holds.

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
