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

The kit's DRC deck on the whole strip (main rules, tiled) had run for over
an hour when this record was written; its result is in the run table if it
finished, else it is open.
