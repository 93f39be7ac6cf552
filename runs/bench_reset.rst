.. ======================================================================
.. bench_reset.rst : reset checks of the top-level bench at any period
.. ======================================================================

=====================================================
Run record: the bench's reset checks at any clk period
=====================================================

Cause
=====

The 137.5 MHz grade runs the top-level testbench at 7.27 ns, and its run
``reset_both`` failed there with one error in 104,721 edges. The release
sweep (``sweep_release_gap``) drops ``rst_n`` 1 ns after a ``pclk`` edge.
With the ``pclk`` phase of 3.65 ns that the run draws, the drop at
641,904.65 ns (3.65 + 20 x 32,095 + 1) is the falling ``clk`` edge 88,295
(88,295 x 7.27). The check at the falling edge read ``bf_ready`` in the
same time step as the fall, before the asynchronously cleared register
showed 0, so its result hung on the order in which the simulator ran the
two processes. The bench kept ``pclk`` clear of ``clk`` on the premise
that the ``clk`` edges fall on a 4 ns grid, which holds at 8.0 ns alone.
At 7.27 ns rising edges are odd multiples of 5 ps and every reset event a
multiple of 10 ps, so only falling edges could meet a drop; at 7.30 and
7.40 ns rising edges can too (at 7.30 ns with the phase of 3.65 ns, a
drop 1 ns after ``pclk`` edge m lands on a rising edge whenever m is 62
modulo 73, for example rising edge 170 at 1,244.65 ns).

Fix
===

The rule stays that of the Spirula-BDU specification, section 11:
``bf_ready`` and ``det_valid`` are 0 from the end of the time step in
which ``rst_n`` falls. The fix is in the base bench, so that the benches
of releases 1.1 and 1.3 take it through their patches.

* The bench keeps the time of the last fall of ``rst_n``. Every drop goes
  through one function, which sets that time before it drives
  ``rst_n``, so a check in the same time step sees it whichever process
  runs first.
* The checks at the falling ``clk`` edge judge ``bf_ready`` and
  ``det_valid`` once ``rst_n`` has been low since an earlier time step.
  At an edge in the time step of the fall they judge one step of the time
  precision (1 ps) later. ``check_outputs_cleared`` keeps its 0.5 ns.
* A new check at every rising ``clk`` edge refuses a pair or a record
  taken while ``rst_n`` has been low since an earlier time step. At an
  edge in the time step of the fall itself, the source and the sink
  count no transfer, as before.
* The ``clk`` generator times each edge from the start of the run, so
  that a half period that is not a whole number of picoseconds does not
  drift.
* Drops and releases that were set 2 ns after a falling edge, which is a
  quarter period only at 8.0 ns, are set a quarter period less 10 ps
  after it, so that such a release is taken at edge 1 at every period.
  The clamp case of the release 1.1 bench had the same 2 ns and was
  changed alike in its patch.
* The release sweep picks each ``pclk`` edge by its offset from the last
  rising ``clk`` edge (under half a period, or half a period and more),
  with an offset that is 0 on a rising edge whichever process runs
  first, and waits as many ``pclk`` edges as it takes. At 8.0 ns this
  picks the same edges as before.
* A directed run, ``reset_edges``, drops ``rst_n`` exactly on rising and
  on falling edges, once woken by the edge (the clock's process runs
  first) and once at the end of a delay set before the clock's own (the
  drop runs first), in traffic with ``bf_ready`` high and during a
  readout with ``det_ready`` held low and ``det_valid`` high. The
  readout drops have no ``check_outputs_cleared``.
* ``+pclk_phase_ns`` sets the ``pclk`` phase that the seed otherwise
  draws.
* The comments that assumed a 4 ns grid are rewritten.

The change was read twice by a reviewer with no part in it; the findings
and their answers are in the design review, section 5.2.

The patches of releases 1.1 and 1.3 were laid anew on the changed bench
(``scripts/rebase_bench_patches.py``); their hunks on the bench package
are byte for byte as before. The diff of each patch against commit
``3e907a7`` changes hunk headers alone, apart from the clamp case:

::

   eco/bench.patch
   -@@ -495,6 +495,12 @@          +@@ -571,6 +571,12 @@
   -@@ -1547,6 +1553,132 @@        +@@ -1626,6 +1632,131 @@
   -+      @(negedge clk);
   -+      #2;                        ++      reset_phase();
   -@@ -1862,7 +1994,7 @@          +@@ -2054,7 +2185,7 @@
   eco/1.3/bench.patch: 13 hunk headers moved, no other line

Before and after
================

Both runs are the grade's bench (release 1.3's) on the grade's sources
in the simulator, ``+test=reset_both +period_ns=7.27``:

::

   before  BENCH START test=reset_both clk 7.270 ns, pclk phase 3.65 ns, seed 0
           BENCH ERROR at 641905000 edge 88295: bf_ready is not low while rst_n is low
           SUMMARY test=reset_both cases=5 pairs=36272 detections=1536 monitor=1112 errors=1 edges=104743
   after   SUMMARY test=reset_both cases=5 pairs=36272 detections=1536 monitor=1112 errors=0 edges=104818

Directed drops on clk edges
===========================

``make bench-edges-fast`` runs ``reset_edges`` at 7.27, 7.30 and 8.0 ns.
Each of the three runs passed with 10 cases and 0 errors, and every
reset was taken at edge 5, timed exactly. The drops at 7.27 ns, with the
ports and ``clk`` as the drop found them:

::

   rst_n fell on a rising clk edge, woken by it at 133357.245 ns, traffic, bf_ready 1 det_valid 0, clk 1
   rst_n fell on a falling clk edge, woken by it at 227645.510 ns, traffic, bf_ready 1 det_valid 0, clk 0
   rst_n fell on a rising clk edge, at the end of a delay at 309960.085 ns, traffic, bf_ready 1 det_valid 0, clk 0
   rst_n fell on a falling clk edge, at the end of a delay at 418904.670 ns, traffic, bf_ready 1 det_valid 0, clk 1
   rst_n fell on a rising clk edge, woken by it at 484192.905 ns, readout, bf_ready 1 det_valid 1, clk 1
   rst_n fell on a falling clk edge, woken by it at 550404.430 ns, readout, bf_ready 1 det_valid 1, clk 0
   rst_n fell on a rising clk edge, at the end of a delay at 616099.785 ns, readout, bf_ready 0 det_valid 1, clk 0
   rst_n fell on a falling clk edge, at the end of a delay at 681918.730 ns, readout, bf_ready 1 det_valid 1, clk 1
   rst_n fell a quarter period after a rising clk edge at 745623.923 ns, readout, bf_ready 1 det_valid 1, clk 1

``clk`` 0 at a rising edge, or 1 at a falling one, shows that the drop
ran ahead of the clock in its time step.

Every run at four periods
=========================

``make bench-periods-fast`` ran the grade's bench at 7.27, 7.30, 7.40 and
8.0 ns: the twelve sign-off runs, ``owed``, ``release_gap`` and
``reset_edges`` at each period, the five reset runs again from seeds 1 to
3, which draw other ``pclk`` phases (3.30 to 3.90 ns over the runs), and
``release_gap`` at 7.30 ns with the phase set to 3.65 ns. All 121 runs
passed, outside CI, on the bench of commit ``b8db6a7``. The following
table gives them by period.

=========  ===============================================  ======  ======
period     runs                                             runs    passed
=========  ===============================================  ======  ======
7.27 ns    15 tests, and 5 reset tests from 3 more seeds    30      30
7.30 ns    the same, and ``release_gap`` at phase 3.65 ns   31      31
7.40 ns    15 tests, and 5 reset tests from 3 more seeds    30      30
8.0 ns     15 tests, and 5 reset tests from 3 more seeds    30      30
=========  ===============================================  ======  ======

The share of releases timed exactly in the sweep of ``reset_core``
depends on the period, since its releases lie at every phase: 35 of 35 at
8.0 ns, 33 of 38 at 7.27 ns, 34 of 37 at 7.40 ns and 11 of 35 at 7.30 ns.
Both releases of the clamp case in ``calib`` are timed exactly at every
period (1 of 2 below 8.0 ns before the fix).

Bad copies
==========

``make bench-reset-bad-fast`` builds two copies of the grade's RTL
outside every locked file (``tests/cases/bench_reset/bad_copy.py``), in
which ``bf_ready`` and, separately, ``det_valid`` take a synchronous
reset and so stay high until the first rising ``clk`` edge after
``rst_n`` falls. Each must fail at 7.27 ns with the message of the check
at the falling edge, in a path with no ``check_outputs_cleared``, and
again with the message of the check at the rising edge:

::

   bf_ready copy, release_gap (bare drops of the sweep)
     BENCH ERROR at 5525000 edge 760: bf_ready is not low while rst_n is low
   det_valid copy, reset_edges (drops during a readout)
     BENCH ERROR at 484197000 edge 66602: det_valid is not low while rst_n is low
   bf_ready copy, reset_both
     BENCH ERROR at 215603000 edge 29656: pair accepted at a rising clk edge while rst_n is low
   det_valid copy, reset_core
     BENCH ERROR at 199136000 edge 27391: detection record taken at a rising clk edge while rst_n is low

The ``det_valid`` copy is refused at all five readout drops of
``reset_edges``, the falling-edge drops included. A copy of the bench
without the fix at the falling edge fails ``reset_edges`` on a traffic
drop.

Not checked here
================

The bench was not run on the netlists outside sign-off. The directed run
and the runs at four periods are on the grade's bench alone; the
benches of releases 1.0 and 1.1 run at 8.0 ns in their whole runs. No
period between 7.40 and 8.0 ns was run; at some of them (7.54 to 7.95
ns) the APB sweeps set reset events exactly on ``pclk`` edges, which
those checks accept either way. The small checks inside ``reset_edges``
(a drop not on its edge, a port not high at the drop) and the sweep's
wait for a ``pclk`` edge of each phase were not seen to fail.
