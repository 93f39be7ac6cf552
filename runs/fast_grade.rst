.. ======================================================================
.. fast_grade.rst : release 1.4, the 137.5 MHz grade
.. ======================================================================

=====================================
Run record: the 137.5 MHz grade
=====================================

Reading
=======

The release 1.3 RTL was synthesized at 7.27 ns and taken through the
slice and top flows of releases 1.2 and 1.3 with only the grade's
constraints changed. The first full run of each level gave the following
final timing at the slow corner, with the first slice budgets (3.6 ns in,
2.55 ns out).

=====================  =========  =============  ===========  =================================
level                  WNS (ns)   reg to reg     hold (ns)    worst path
=====================  =========  =============  ===========  =================================
slice                  -0.119     -0.006         +0.041 fast  feed-through ``bc_out_pair[28]``
top                    +0.133     \-             +0.054 fast  ``bf_first`` to the sample counter
=====================  =========  =============  ===========  =================================

No RTL change was needed. The ten worst endpoints of each path group of
the grade's placed slice, with placement parasitics and ideal clocks
(``report_checks -group_path_count 10 -format end``), are::

   max_delay/setup group asynchronous
   u_estimate.est_beam[1]/RESET_B    6.740    4.888    1.852 (MET)
   u_power.mem_q[42]/RESET_B    6.741    4.877    1.864 (MET)
   u_out.east_read_ptr/RESET_B    6.741    4.876    1.865 (MET)
   u_power.mem_q[35]/RESET_B    6.741    4.874    1.867 (MET)
   u_power.mem_q[40]/RESET_B    6.741    4.874    1.867 (MET)
   u_estimate.u_root_pp.pending[3]/RESET_B    6.699    4.830    1.869 (MET)
   u_estimate.u_root_pp.pending[4]/RESET_B    6.699    4.830    1.870 (MET)
   u_estimate.peak_pp[3]/RESET_B    6.699    4.830    1.870 (MET)
   u_estimate.peak_pp[6]/RESET_B    6.699    4.829    1.870 (MET)
   u_estimate.peak_pp[2]/RESET_B    6.699    4.829    1.870 (MET)
   max_delay/setup group path delay
   _35688_/A1              4.000    0.182    3.818 (MET)
   max_delay/setup group clk
   u_window.read_q[127]/D    6.708    6.874   -0.166 (VIOLATED)
   u_window.read_q[61]/D    6.709    6.871   -0.163 (VIOLATED)
   u_window.read_q[59]/D    6.708    6.870   -0.162 (VIOLATED)
   u_window.read_q[124]/D    6.708    6.869   -0.161 (VIOLATED)
   u_window.read_q[123]/D    6.709    6.869   -0.160 (VIOLATED)
   u_window.read_q[125]/D    6.709    6.867   -0.159 (VIOLATED)
   u_window.read_q[119]/D    6.707    6.857   -0.150 (VIOLATED)
   u_window.read_q[51]/D    6.708    6.853   -0.145 (VIOLATED)
   u_window.read_q[49]/D    6.708    6.852   -0.144 (VIOLATED)
   u_window.read_q[57]/D    6.708    6.852   -0.144 (VIOLATED)

and of the grade's placed top::

   max_delay/setup group asynchronous
   u_detbuf.in_service/RESET_B    6.689    4.597    2.092 (MET)
   u_detbuf.calib_on/RESET_B    6.689    4.597    2.092 (MET)
   u_detbuf.waiting[7]/RESET_B    6.689    4.596    2.092 (MET)
   u_detbuf.waiting[6]/RESET_B    6.689    4.596    2.092 (MET)
   u_detbuf.waiting[5]/RESET_B    6.689    4.596    2.093 (MET)
   u_detbuf.land_rec[29]/RESET_B    6.689    4.593    2.095 (MET)
   u_detbuf.land_rec[31]/RESET_B    6.689    4.593    2.095 (MET)
   u_detbuf.land_rec[32]/RESET_B    6.689    4.593    2.096 (MET)
   u_detbuf.land_rec[34]/RESET_B    6.719    4.147    2.572 (MET)
   u_detbuf.land_rec[33]/RESET_B    6.719    4.147    2.572 (MET)
   max_delay/setup group path delay
   u_slice3/rst_n (bdu_slice)              7.712    6.004    1.708 (MET)
   u_slice2/rst_n (bdu_slice)              7.660    4.808    2.852 (MET)
   u_clkrst.u_core_seen.stage1/D    6.919    2.352    4.567 (MET)
   u_slice1/rst_n (bdu_slice)              7.685    2.885    4.800 (MET)
   u_regs.copy_gate_end[12]/D    6.916    1.011    5.906 (MET)
   u_regs.copy_wdata[3]/D    6.904    0.919    5.985 (MET)
   u_regs.copy_gate_end[9]/D    6.917    0.932    5.985 (MET)
   u_regs.copy_gate_end[1]/D    6.917    0.931    5.986 (MET)
   u_regs.copy_wdata[7]/D    6.910    0.918    5.991 (MET)
   u_regs.copy_gate_end[4]/D    6.917    0.925    5.992 (MET)
   max_delay/setup group clk
   u_ingress.sample[15]/D    6.672    6.060    0.612 (MET)
   u_ingress.sample[14]/D    6.667    6.000    0.668 (MET)
   u_ingress.sample[13]/D    6.670    5.980    0.690 (MET)
   u_detbuf.ping_number[15]/D    6.679    5.969    0.710 (MET)
   u_detbuf.pings_wrapped/D    6.696    5.978    0.718 (MET)
   u_detbuf.ping_number[14]/D    6.653    5.866    0.787 (MET)
   u_detbuf.land_entry[21]/D    6.697    5.878    0.818 (MET)
   u_calib.table_rdata[21]/D    6.697    5.878    0.818 (MET)
   u_ingress.sample[12]/D    6.660    5.815    0.846 (MET)
   u_detbuf.drops_mon[0]/D    6.674    5.785    0.889 (MET)
   max_delay/setup group pclk
   u_regs.acc_index[6]/D   19.421   12.465    6.956 (MET)
   u_regs.acc_wdata[29]/D   19.425   12.466    6.959 (MET)
   u_regs.acc_index[3]/D   19.422   12.459    6.963 (MET)
   u_regs.acc_wdata[22]/D   19.424   12.460    6.964 (MET)
   u_regs.acc_wdata[30]/D   19.425   12.451    6.973 (MET)
   u_regs.acc_wdata[19]/D   19.426   12.448    6.978 (MET)
   u_regs.acc_index[4]/D   19.427   12.440    6.988 (MET)
   u_regs.acc_index[5]/D   19.429   12.435    6.994 (MET)
   u_regs.acc_wdata[31]/D   19.424   12.179    7.245 (MET)
   u_regs.acc_wdata[23]/D   19.426   12.168    7.257 (MET)

Path record
===========

The path record of the grade's final build (``make path-record-fast``),
worst setup slack in ns at the slow corner, func mode, by class and stage:
placement with ideal clocks, the clock tree and global route with the
tree, and the final layout with its extraction::

   slice                                placed     tree    route    final
   registers to registers               -0.166    0.510    0.334    0.149
   window bank 0 read                   -0.163    0.744    0.790    0.782
   window bank 0 inputs                  5.046    4.204    4.071    3.973
   window bank 1 read                   -0.166    0.636    0.604    0.575
   window bank 1 inputs                  4.943    4.162    4.122    4.034
   sum bank 0 read                       1.218    1.940    2.012    2.032
   sum bank 0 inputs                     4.141    3.276    2.900    2.173
   sum bank 1 read                       1.210    1.791    1.802    1.836
   sum bank 1 inputs                     4.144    3.282    2.874    2.083
   power memory read                     0.217    0.669    0.772    0.423
   power memory inputs                   3.173    2.446    1.599    0.429
   detection state read                  0.843    1.627    1.669    1.685
   detection state inputs                1.107    0.563    0.767    0.391
   clock-gate enables                    1.909    1.081    1.072    0.769
   feed-through                          0.224    0.079    0.243    0.051
   inputs to registers                   0.663    0.673    0.816    0.305
   registers to outputs                  0.743    0.818    0.859    0.498
   all paths                            -0.166    0.079    0.243    0.051

   top                                  placed     tree    route    final
   registers to registers                0.818    0.844    0.778    0.849
   detection buffer enable (A_MEN)       1.829    0.500    0.406    0.485
   detection buffer other inputs         2.209    0.898    0.765    0.864
   detection buffer read                 1.080    1.959    1.981    2.010
   calibration table enable (A_MEN)      1.140    0.590    0.360    0.516
   calibration table other inputs        1.030    0.456    0.290    0.426
   calibration table read                0.818    1.754    1.712    1.764
   clock-gate enables                    2.841    1.952    1.762    1.896
   det_ready to registers                0.710    0.456    0.206    0.353
   core inputs to registers              0.612    0.204    0.206    0.235
   registers to core outputs             2.643    1.688    1.755    1.784
   into the slices                       1.708    1.711    1.733    1.735
   all paths                             0.612    0.204    0.206    0.235
   broadcast at slice 0                      -    2.791    2.571    2.646
   broadcast at slice 1                      -    1.802    1.775    1.839
   broadcast at slice 2                      -    1.029    1.040    1.091
   broadcast at slice 3                      -    0.255    0.306    0.316

Runs
====

The following table gives the runs of the grade in the order they were
made, each after the change in its row.

===  ==========================================  =====================================================
run  change                                      outcome
===  ==========================================  =====================================================
1    grade constraints alone                     slice -0.119 ns: legalization after the tree had
                                                 moved 86 feed-through output buffers up to 218 um
                                                 west of the east edge; top +0.133 ns
2    feed-through cells held from the tree on    no buffer moved, but the arc stayed about 1.0 ns
                                                 against the budget's 0.88 ns, and a comparator
                                                 chain in ``u_detect`` read -0.134 ns after the ECO
3    output budget 2.4 ns (the slice's own       the fill stage stopped on a flop at an SRAM
     derate kept out), repair margin 0.5 ns,     pin-edge corner (FLW-161)
     ECO margin 0.2 ns
4    pin-edge corners blocked from the tree on   metal fill stopped on one TopMetal1 spacing fault
                                                 between two tiles; fixed in the fill script
5    fill pieces dropped where tiles meet        slice +0.024 ns, hold +0.082 ns; the spare stage
                                                 stopped (DPL-0036): four spare flops found no site
                                                 clear of Metal1 and Metal2 wiring
6    spare fallback to Metal1 sites alone        slice level built; top's pins moved by the pin
                                                 placer on 163 ports, against ``[frozen]``
7    top pins put back after pin placement       both levels built; a first slice whole run (on
                                                 files rebuilt while it ran) was stopped; the
                                                 review found the budgets' derate argument unsound
                                                 at sign-off (R1) and the broadcast at slice 3
                                                 3.629 ns, over its 3.6 ns budget (R3)
8    budgets 3.8 ns in and 2.2 ns out, arc and   slice +0.051 ns, top +0.235 ns; slice whole run
     broadcast checks                            SIGNOFF FAIL on LVS: one Metal2 fill piece joined
                                                 ``_19946_`` and ``_19947_``
9    fill keeps the holes of its pieces          slice SIGNOFF OPEN, top SIGNOFF OPEN (below)
===  ==========================================  =====================================================

The fill fault of run 8 was the fill script's: each piece was carried
from its tile as its outline alone, so a piece round a wire covered it.
With ``--holes`` the grade's fill keeps the holes and fails on any piece
over a wire. Run without it, as for releases 1.0 to 1.3, the script now
counts such pieces: 55 in the slice (Metal2 32, Metal3 3, Metal4 20) and 9
in the top, none joining two nets, since those levels pass LVS. Their GDS
are unchanged.

Spares
======

The spare stage of release 1.2 ran on both final layouts with the same
cluster contents and reach rule. Three placements were tried on the slice
of run 7: the stage as it was (DPL-0036), every spare clear of Metal1
wiring alone (two antenna diodes at the west edge 151.70 and 151.02 um
from c08 and c04), and the spare flops held while the rest were placed
clear of both layers (151.70 um, no better). On the final layout the
slice's clusters moved up to 69.7 um from their targets (34.2 um in
release 1.2), and four cells in band 1 are out of reach (150.82 to
158.14 um); in the hub four cells are (150.48 to 175.80 um from c03, three
of them buffers of the grade's own core clock tree). Both stood in
``signoff/pending``.

A fourth placement gave the grade spare plans of its own
(``flow/bdu_slice_fast/spares.toml``, ``flow/bdu_fast/spares.toml``), with
the cluster mix, tie rule and reach rule of release 1.2. Band 1 has no
free run of 10 um between x = 663 and 830 um, which is why c36 had landed
69.7 um from its target. The slice keeps the 51 targets of release 1.2
(c00 to c50) and gains a 52nd cluster, ``c51`` at (850.00, 225.00), on
the first free sites east of that stretch. The hub's 13 targets were drawn again
from the grade's own final top, so that they follow its own clock tree
(the farthest cell 123.5 um from a target; 12 targets left 132.2 um,
too little beside release 1.2's landings of up to 27 um). The spare
goals are given in each plan's head: 52 clusters of 14 spares and 4 tie
cells (936 cells) in the slice, and 13 clusters (182 cells) in the hub.
No sign-off goal is set, because the grade's frozen start is the layout
of release 1.2 or 1.3, whose cells differ from the grade's, so
``cells_added`` there counts the whole new layout.

The following table gives the spare check before and after, on the
layouts of commit ``fb09d6e``.

=========  ==============================  ==============================
level      third placement                 fourth placement
=========  ==============================  ==============================
slice      4 cells out of reach, worst     0 out of reach, worst 146.48 um
           158.14 um (band 1)              (an antenna diode at the west
                                           edge, to c08); band 1 worst
                                           134.23 um, c36 48.0 um and c51
                                           11.0 um from their targets
hub        4 cells out of reach, worst     0 out of reach, worst 136.41 um
           175.80 um (from c03)            (``input485``, to c01)
=========  ==============================  ==============================

Both spare stages reported 0 router violations, 0 antenna nets and no
start cell moved. The slice's worst cell stands 3.5 um inside the rule,
in the logic grid of release 1.2 rather than in band 1, so a changed
slice layout could tip it over.

Bench
=====

The locked bench's run ``reset_both`` fails at 7.27 ns with one error:

::

   BENCH START test=reset_both clk 7.270 ns, pclk phase 3.65 ns, seed 0
   BENCH ERROR at 641905000 edge 88295: bf_ready is not low while rst_n is low

The release sweep drops ``rst_n`` 1 ns after a ``pclk`` edge, at
641,904.65 ns (3.65 + 20 x 32,095 + 1), which is the falling ``clk`` edge
88,295 (88,295 x 7.27), where the bench checks ``bf_ready`` in the same
time step, before the reset reaches the register. The release 1.3 RTL in
the simulator gives the same error at 7.27 ns and passes at 8.0 ns. The
run was kept and listed while the bench was locked. Once it was opened,
the cause was fixed in the base bench, and the run passes (run record of
the bench's reset checks).

Mutants
=======

Once ``reset_both`` passed, the sign-off mutants of both grade levels
were judged: at the slice by the whole run of ``bdu_slice_fast``, at the
top by ``make mutants-fast`` and the whole run of ``bdu_fast``. Both
passed their bars. The survivors are those of release 1.0, drawn alike
from the same RTL, and the following table gives each with what a test
that killed it would need (run record of mutants and coverage). No new
test was written for them in this release.

=========  ================================================  ==================================================
survivor   mutant                                            what a test would need
=========  ================================================  ==================================================
slice 1    ``est_sample[15]`` stuck at 0                     a ping of 32,769 samples or more (16.8 million
                                                             cycles, some minutes of the bench)
slice 12   first stage of the slice's reset synchronizer     none at the ports: the slice leaves reset one
           stuck at 1                                        cycle earlier, while it is idle
slice 15   ``rec_found`` stuck at 1 in the record's          none: a beam that is not found holds position 0,
           position field                                    so the record is the same
top 4, 28  a bit of the pending or active gate end           a read at the slot phase that the slot phase rule
           inverted at its register                          never gives, since the mutated register toggles
                                                             while it holds
top 7      the estimate's beam register without a reset      none at the ports: every reader acts only with
                                                             ``est_valid``, loaded on the same edge
top 30     top bit of the detector's new position offset     a crossing more than 32,768 samples after the
           stuck at 0                                        last, a ping of 8.4 million pairs
top 91     the ingress hold counter without a reset          a core reset shorter than half the specified
                                                             minimum of 16 cycles
top 111    the first mark stuck at 1 for the gate start      a ping that ends at its first sample and accepts
                                                             a crossing, which no legal input gives
=========  ================================================  ==================================================

Whole runs
==========

The first whole runs of both levels, on the build of commit ``1a5142e``
(recorded at commit ``3700b01``), gave SIGNOFF OPEN with 26 checks
passed at each level. Open at both were bench, coverage, gate-level
simulation and mutants, all from the run ``reset_both``, and at the top
the level check that reads the slice's verdict.

After the bench's fix and the fourth spare placement, ``make
signoff-fast SIGNOFF_RECORD=--record`` ran both levels' whole runs from a
clean clone of commit ``7683ebb`` (run record of release 1.4 from a
clone), and its figures were written to ``runs/signoff.csv``. The
following table gives both sets of runs.

====================  ==============  ============  =========  =========  ==========  ========
level                 commit          verdict       setup      hold       power       IR drop
====================  ==============  ============  =========  =========  ==========  ========
``bdu_slice_fast``    ``3700b01``     SIGNOFF OPEN  +0.149 ns  +0.086 ns  70.30 mW    0.058%
``bdu_fast``          ``3700b01``     SIGNOFF OPEN  +0.215 ns  +0.084 ns  287.3 mW    0.048%
``bdu_slice_fast``    ``7683ebb``     SIGNOFF PASS  +0.145 ns  +0.086 ns  70.30 mW    0.058%
``bdu_fast``          ``7683ebb``     SIGNOFF PASS  +0.215 ns  +0.084 ns  287.3 mW    0.048%
====================  ==============  ============  =========  =========  ==========  ========

The slice passes 30 checks and the top 31, with ``rebuilt`` and
``faults`` not applicable and ``record`` written rather than compared.
The slice's setup slack moved by 2.4% with its new spares, beyond the
record check's 2%. A few lines of the top's report::

   PASS  frozen       4 of 4 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bdu_fast: 31 passed; not applicable: rebuilt, faults, record

Own checks of the same clone (``make checks-fast`` beside the slice's
run): scan flush of both levels, four-state reset, flat timing (func
slow +0.145 ns setup, +0.183 ns hold; fast hold +0.086 ns; shift fast
hold +0.083 ns), floorplan rules with the slice's utilization as a
figure (63.9% start, 71.3% final with spares, 70.1% without),
feed-through arcs (worst 0.830 ns of 0.88), broadcast (worst 3.487 ns of
3.8 at slice 3), no withdrawn memory, and the spare check of both levels
with no cell out of reach (worst 146.48 um and 136.41 um). Equivalence of
both final netlists with the grade's RTL passed and the swapped gates
were refused; the probe's latency equals the bench's, 16 cycles. Beside
the top's run, the grade's hand-off check passed with every bad copy
refused, both LEF abstracts' pins and outline equal those of release
1.3, and every run of the bench passed at four periods (121 runs).
Not run: a stricter antenna deck at the slice boundary, crosstalk, the
typical corner in flat timing.
