.. ======================================================================
.. top_signoff.rst : whole sign-off run of the top level
.. ======================================================================

==============================
Run record: top-level sign-off
==============================

The whole sign-off run of the top (``signoff run signoff/bdu.toml``) was
made on the routed top of the layout rebuilt on the slice's final views.
The top's DEF of that run equals the one rebuilt on the slice of commit
``050bdff`` except for its header line; the slice GDS merged into the
top's GDS was the one before the slice's last fill change.

These checks passed: lock, size, design, structure (with the 16 scan
lockup latches listed), crossings (the register handshake, the resets and
the lockup latches listed), electrical, constrained, clocks, exceptions,
sdc, bench, coverage (99.2% of lines, 97.3% of branches), mutants (26 of
30 and 18 of 20) and, once their stale open rows were removed, placement,
parasitics, antenna, slack, corners, grid, routing, power, macros and ir.
Slack: setup +0.136 ns at slow and hold +0.048 ns at fast (top paths,
with the slices timed by their views); static IR drop 0.04% on VDD and
0.05% on VSS, fed over the 368 and 371 TopMetal1 supply pin shapes.

These items did not pass, with their causes and what followed:

.. code-block:: text

   OPEN  gatesim  0 of 24: slice_ctrl.sv:350: Assertion failed in bdu_tb.dut.u_u_slice1.u_ctrl
   OPEN  equiv    5 of 6: 8 of 1332 macro inputs differ: u_slice0/scan_in[0] ...
   OPEN  rtl      5 of 6: 8 of 1332 macro inputs differ from the RTL: u_slice0/scan_in[0] ...
   OPEN  lvs      12 of 13: inside/bdu_slice: nothing shows that this macro is clean

1. The gate-level simulation from random starts (seeds 2 and 3) failed the
   slices' RTL assertions at time 0, before any reset: a clock net of the
   netlist can rise from its random start. The assertions now skip the edge
   before and just after a reset; a later run of gatesim passed all 24
   items.
2. The hub's scan chains end on slice 0's scan inputs, which the RTL ties
   to the top's scan inputs. Those pins are now listed as inserted; the
   equivalence and RTL checks were run again (see the table of runs).
3. LVS needs the slice's own passing DRC and LVS run before it can take
   the slice as clean; the slice's whole run now has both.

That first whole run's deck on the whole strip did not finish.

Deck run without the slice's passing run
========================================

After the slice's routed ECO the top was rebuilt on the new slice views,
and the DRC check alone was run on it (``--only drc``) while the slice had
no passing whole run yet. The deck then read the slices flat, kit SRAMs
included, and took 114 minutes. The main rules gave 24,576 markers, all
``metal1_pin_Offgrid``, 6,144 in each slice:

.. code-block:: text

   OPEN  drc  2 of 3 items passed, 6838 s
         error run: klayout exited with -9: no output; see .../drc/extra4.log
         note: decks.extra_rules = false holds only over 10,000 cells, and this
               design has 5,335: the extra rules were run

Mapped onto the slices' SRAM outlines at the time, every marker lay
inside an SRAM of the slice's column. The kit's own GDS of the
512x64, 256x64 and 64x64 SRAMs holds 795, 667 and 571 Metal1 pin shapes
off the 5 nm grid. The run failed, and it stands as run: its markers are
not sorted or passed by any project script, since the deck's result is
the sign-off command's alone. The extra rules of that run were killed by
the system for memory (three KLayout processes of 16 to 26 GB, beside the
slice's whole run).

Whole run, first layout of this session
=======================================

Once the slice's whole run had passed, the top's whole run (``signoff run
signoff/bdu.toml --record``) took the slice as a black box on the strength
of that run, and the deck, extra rules included, finished in 22 minutes
with no marker. The run gave SIGNOFF PASS on all 30 checks that it judges.

Flat timing (``make flat-timing``) of the same layout then read hold
-0.006 ns (func) and -0.007 ns (shift) at fast on ``det_data[19]``. The
flat reading counts the output budgets from the mean clock arrival of
every register of the strip, and the slices' registers put that mean at a
slice register (1.524 ns) where the top alone has a hub register
(1.329 ns). The top's hold repairs now ask the 68 core-clock outputs
(``bf_ready`` and ``det_*``) for 0.2 ns more hold than the committed
constraints, which the reports and sign-off keep.

Whole run, final layout
=======================

The top was rebuilt from its clock tree stage with the extra output hold
and the whole run made again (``signoff run signoff/bdu.toml --record``).
It gave SIGNOFF PASS on all 30 checks that it judges:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: bdu_slice (passed in .../bdu_slice/report.json)
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bdu: 30 passed; not applicable: frozen, rebuilt, faults, record

The table gives the main figures of the two whole runs and of flat timing
(slow corner for setup, fast for hold).

===================================  ====================  ====================
figure                               first layout          final layout
===================================  ====================  ====================
setup, top paths                     +0.760 ns             +0.814 ns
hold, top paths (shift)              +0.038 ns             +0.045 ns
hold, top paths (func)               +0.062 ns             +0.079 ns
flat timing setup                    +0.091 ns             +0.091 ns
flat timing hold (func / shift)      -0.006 / -0.007 ns    +0.089 / +0.077 ns
placed cells of the top              5,329                 5,391
power (workload, typical)            257.1 mW              257.1 mW
static IR drop (VDD)                 0.049%                0.049%
DRC markers, LVS faults              0, 0                  0, 0
===================================  ====================  ====================

The worst setup path of the top runs from ``bf_first`` to
``u_ingress.sample[15]``, and the worst hold path from ``apb_paddr[2]``
to ``u_regs.prdata[15]`` in shift mode. Clock skew is 0.255 ns, latency
3.60 ns and clock slew 64 ps at typical. Coverage is 99.24% of lines and
97.52% of branches, and the mutant check catches 26 of 30 and 18 of 20.
Not run: density rules, and the typical corner in flat timing.

``make signoff`` at commit ``232565c`` then repeated the slice's and the
top's whole runs on the same build, one after the other. Both gave SIGNOFF
PASS (29 checks for the slice, 31 for the top, whose record now compares
its figures with ``runs/signoff.csv``), and the project's own checks, flat
timing, the deck marker check and the hand-off check that follow in the
target all passed.
