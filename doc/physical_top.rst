.. ======================================================================
.. physical_top.rst : physical design of the top level bdu
.. ======================================================================

=======================================
Spirula-BDU top-level physical design
=======================================

1 Design
========

The top level ``bdu`` is a strip of about 5.5:1. The hub sits at its west
end over the full height, and the four slices ``u_slice0`` to ``u_slice3``
follow it east as copies of one hardened ``bdu_slice``. The broadcast and
configuration buses run east through the slices' feed-throughs, the result
chain runs west, and a narrow channel under the slices carries the clock
trunk, the resets, ``scan_en`` and ``test_mode``. Ports and registers are
those of the Spirula-BDU interface specification, section 1. The top reads
the slice as a LEF abstract and Liberty views at the slow and fast corners,
all written from the slice's own layout (section 4.2). The flow settings and hooks are
in ``flow/bdu``, and the tools that run each step are described in the
tools folder.

2 Outline
=========

2.1 Areas
---------

The outline is set from a starting utilization of 62% for each partition,
counted as standard-cell area with scan flops and ties over the
partition's core area less macros and their keep-outs. The following
table gives the areas that enter the derivation, from the top's synthesis
of the present RTL. The slice figures come from the slice's own synthesis
and its hand-off abstract.

==================================  ============  ==========================================
item                                value         note
==================================  ============  ==========================================
top's synthesis, cells              3,703         1,228 registers, both SRAMs and the four
                                                  slices included
top's own logic, cell area          82,274 um2    at synthesis, SRAMs excluded
top SRAMs                           142,669 um2   256x32 and 256x64
slice abstract                      1450.08 x     hand-off abstract of the placed slice
                                    1103.76 um
slice cell area                     536,417 um2   at synthesis, each, SRAMs excluded
==================================  ============  ==========================================

2.2 Derivation
--------------

Each slice is hardened at its own 62% outline (Spirula-BDU slice physical
design, section 1.2), and the top places it four times on the strap
pitch. The hub cannot follow its logic in the same way. Neither SRAM fits
upright in a hub narrow enough for its 82,274 um2 of logic, and stacked
they need 1,216 um of the 1,122.66 um core height, so both stand turned
beside each other. With their keep-outs they take 287.56 um, and a logic
column of about 130 um between their pin edges gives 417.12 um (869
sites, section 3). The hub therefore holds its logic below 62%, and the
62% of the plan is a ceiling for it.

The outline is computed from the slice abstract and the hub width at every
run (``flow/bdu/outline.py``), so that a change of the slice moves the
strip with it. The following table gives the result for the abstract of
the run of section 10.

==================  ======================================  ==============================
quantity            value                                   rule
==================  ======================================  ==============================
core height         1122.66 um (297 rows)                   5 channel rows + slice height
hub width           417.12 um                               section 3
slice pitch         1459.20 um (40 x 36.48 um)              strap pitch, gap at most 20 um
slice gap           9.12 um                                 pitch less slice width
east strip          4.80 + 15.36 um                         keep-out, then tie cells
core                (3.84, 3.78) to (6268.80, 1126.44) um
die                 6272.64 x 1130.22 um, 7.089 mm2         core + 3.84 and 3.78 um
==================  ======================================  ==============================

The specification's goal is a die of at most 7,250,000 um2. With the
present slices it leaves 142 um of hub width in hand, so a hub of up to
559 um would still meet it.

2.3 Starting utilization
------------------------

The floorplan check (``scripts/check_floorplan.py``) measures each
partition's starting utilization on its floorplan, before placement adds
repair buffers. The hub's area runs from the core's west edge to slice 0
over the core height, less both SRAMs and their keep-outs and the slice's
west keep-out. The check holds each slice within one point of 62% and the
hub at or below 62%. The following table gives the figures of the run of
section 10 (``make check-floorplan``).

===========  ==============  ===============  ===========  ==================
partition    cell area       free core        starting     rule
                                              utilization
===========  ==============  ===============  ===========  ==================
hub          84,136 um2      287,312 um2      29.3%        at most 62%
each slice   609,675 um2     980,901 um2      62.2%        62% within 1 point
===========  ==============  ===============  ===========  ==================

The slice reads 62.2% on its floorplan, 0.2 points over the plan's
figure, because its cell area with scan flops and ties came out at
609,675 um2 against the 606,244 um2 of the first estimate. Its die of
1,600,540 um2 meets the specification's goal of at most 1,630,000 um2.
After placement the hub holds 89,336 um2 (31.1%) and each slice 644,352
um2 (65.7%); the check allows 8 points above the target at that stage.

The check also holds a slice's utilization to the placer's density
(``PLACE_DENSITY``, 0.68). The final DEF of a slice holds the repairs
made after placement, which go beyond that density, so with ``--final``
the check gives its utilization as a figure, in both grades. The density
is judged on the placed slice by ``make checks``, where the slice holds
0.658. ``make checks-spares`` passes ``--final`` for the final 125 MHz
slice with spares, which holds 0.686 of its free core without the
spares.

3 Hub
=====

The hub is 417.12 um wide from the core's west edge to slice 0, and its
arrangement follows the data flow. Pairs enter on the south edge beside
slice 0, where ``bdu_ingress`` feeds the broadcast into slice 0's band 1.
Results return from slice 0 along its band 3, pass the calibration and the
detection buffer, and leave on the north edge. Clocks, resets, test and
APB enter on the west edge with ``bdu_regs``.

The calibration table ``u_calib.u_mem`` (RM_IHPSG13_1P_256x32_c2_bm_bist)
is turned a quarter (R90) along the west edge at the north, 5 um from the
core's edge, with its pin edge facing east. The detection buffer
``u_detbuf.u_mem`` (RM_IHPSG13_1P_256x64_c2_bm_bist) is turned the other
way (R270) along the hub's east side, with its pin edge facing west. Both
end within one row of the core's north edge. Each orientation is chosen by
where the macro's ``A_CLK`` pin lands, and both SRAMs are found by master
name and instance pattern. The logic column lies between the two pin
edges. The following table gives the width.

=================================  =========
part                               width
=================================  =========
margin to the core edge            5.00 um
calibration table, turned          118.78 um
keep-out                           15.00 um
logic column                       129.56 um
keep-out                           15.00 um
detection buffer, turned           118.78 um
keep-out to slice 0                15.00 um
=================================  =========

All signal pins of both SRAMs lie on one vertical edge on Metal2. A trial
detailed route of the placed top (``flow/bdu/sram_access.tcl``) reached
every pin that carries a net, 186 of the table and 318 of the buffer,
with no router violation within 20 um of either SRAM. The buffer's other
28 pins are ``A_DOUT[27:0]``, which drive nothing because the record's
low bits are 0 (Spirula-BDU specification, section 6.3).

The logic settles in three groups, as drawn in ``runs/bdu_final_hub.png``:
the register file, the clock and reset logic and the APB path below the
table beside the west pins, the calibration and the buffer's write and
read path in the logic column between the pin edges, and ``bdu_ingress``
in the south-east corner beside slice 0's broadcast pins. The south-west
part of the hub stays empty, because the hub's width is set by its SRAMs.

4 Slices and channels
=====================

4.1 Placement
-------------

The slices are placed by query (master ``bdu_slice``, instances
``*u_slice*``, in index order) at x = 420.96 + k x 1459.20 um and
y = 22.68 um, upright. Their x positions fall on the slices' own TopMetal1
strap pitch, so that the straps of every slice lie on one grid of lines.
The south channel is five rows high (18.90 um). It is a soft placement
blockage east of the hub, so that only tree and repair buffers are
legalized there. The gaps between slices are closed whole by a hard
blockage, and no row is left in them. Slice 3 has a strip of rows on its
east side for the tie cells of its unused result inputs and for the scan
outputs.

4.2 Views
---------

The top reads the slice through its hand-off views, which ``make
views-slice`` writes from the latest slice database (the make variable
``SLICE_VIEW_SOURCE``, the placed slice at present). The top's floorplan
depends on that target, and there is no stand-in view. The following table
lists the views.

==========================  =======================  ==========================================
view                        operating point          libraries loaded
==========================  =======================  ==========================================
``bdu_slice.lef``           none                     abstract, occupied layers blocked
``bdu_slice_slow.lib``      1.08 V, 125 C            slow cells, slow SRAMs
``bdu_slice_typ.lib``       1.20 V, 25 C             typical cells, typical SRAMs
``bdu_slice_fast.lib``      1.32 V, -40 C            fast cells, fast SRAMs (1.32 V, -55 C)
==========================  =======================  ==========================================

Each Liberty view is written in a session of its own with one corner
loaded, because with several corners loaded the fast view takes the slow
clock-to-output. The kit has the SRAMs' fast view at -55 C only, and it
stands in for -40 C. The views are timed from the slice's functional
constraints without ``set_driving_cell``, since the model would otherwise
count the port driver into every arc from an input, and the top adds its
own. A database without wiring is timed with placement parasitics and
ideal clocks, a routed one by extraction, and clocks are propagated once
the clock port drives a tree. The placement of section 10 used the views of
the placed slice. The clock tree and routing of section 11 used views
written from the slice's final database, with ``SLICE_VIEW_SOURCE`` set to
it on the make command line, because only those carry the slice's clock
insertion delay and the small input capacitance of its buffered clock pin.

The views are checked against the slice RTL's ports on every run of the
target. The check fails on a pin that the LEF or a Liberty view lacks or
adds, on a direction that differs, on a ``bc_out_*`` or ``cfg_out_*``
output without a combinational arc from its ``bc_in_*`` or ``cfg_in_*``
input, on an operating point that is not the corner's, and on
clock-to-output delays that are not ordered fast, typical, slow. Only
``bc_out_valid[3]``, which the RTL ties low, may have no arc. The check was
also run on three bad views made from the good ones (a renamed LEF pin,
a removed feed-through arc, the slow view given as the fast one) and on a
missing LEF, and it refused all four. The following table gives the
figures of the run of section 10.

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
port bits of the RTL, LEF and each view     444
outputs with a feed-through arc             133 of 134 (``bc_out_valid[3]`` tied)
clock-to-output, mean first table entry     0.650 ns fast, 0.970 ns typical,
                                            1.510 ns slow
feed-through at the top, slow               0.98 to 1.01 ns per slice
==========================================  ==========================================

The feed-through is about twice the 0.47 ns that the slice shows alone,
because each slice output drives the next slice's input pin (about
0.16 pF) rather than the 10 fF of the slice's own constraints.

Note that views written from the placed slice carry the clock pin's
pulse-width limits of an unbuffered clock net, 7.34 ns high and 7.93 ns
low at the slow corner, which the 8 ns clock cannot meet. They are valid
only once the views are written from a database with a clock tree. The
views of the slice's final database pass the pulse-width check at the top
(section 11.5). The minimum period
of the slow view (7.85 ns) is the slice's own worst register path at
placement.

5 Keep-outs
===========

Each macro is surrounded by a hard placement blockage. The following table
gives the widths, which the floorplan check also uses.

=======================  ==========================  ==================================
macro                    keep-out                    reason
=======================  ==========================  ==================================
hub SRAMs                15.0 um on every side       pin access and supply stripes
slices                   4.8 um west, east, north    covers the 9.12 um gap from both
                                                     sides
slices, south side       none                        the channel rows run to the slice
=======================  ==========================  ==================================

Rows are cut 4.8 um beside and one row (3.78 um) above and below every
macro, because a rail on the row edge next to a macro would touch the
macro's obstruction.

6 Pins
======

The top's pins are placed by interface edge. The table gives the edges
and the spans within them.

==========================  =====  ===============================================
interface                   edge   span
==========================  =====  ===============================================
clocks                      west   from the core's south edge to the slices' south
                                   edge, level with the south channel
resets, test, APB           west   from the slices' south edge to 15 um below the
                                   calibration table
beamformer (``bf_*``)       south  from the calibration table's keep-out to 15 um
                                   west of slice 0
detection (``det_*``)       north  between the two hub SRAMs' keep-outs
scan outputs                east   level with slice 3's ``scan_out`` pins
==========================  =====  ===============================================

The west edge holds ``clk``, ``pclk``, ``scan_clk``, ``rst_n``,
``presetn``, ``scan_en``, ``test_mode``, ``scan_in`` and ``apb_*``. The
clocks enter level with the south channel, so that the clock muxes are
placed where the clock trunk to the slices starts (section 11.1).
Horizontal edges carry pins on Metal2 and vertical edges on Metal3. Pins
may stand on adjacent tracks. The 68 detection pins have the 129.56 um of
the logic column, and the 68 beamformer pins the 263.34 um south of the
column and the buffer. The scan outputs leave on the east edge because every chain
ends in slice 3, at the east end of the strip. The channel under the slices carries no scan
data, and the slices' own top layer carries their supplies.

7 Power grid
============

The grid continues the slices' TopMetal1 straps across the hub and the
channel. The strap positions are read from slice 0's supply pins at every
run. The following table lists the layers.

===============  =========  ==========  =================================================
layer            width      pitch       use
===============  =========  ==========  =================================================
Metal1           0.44 um    row         rails of the standard-cell rows
TopMetal1        2.2 um     36.48 um    core straps on the slices' lines, VSS first
TopMetal1        2.2 um     12.16 um    over both turned hub SRAMs
TopMetal2        none                   kept for the chip
===============  =========  ==========  =================================================

A turned SRAM's Metal4 supply stripes run east-west, parallel to Metal5,
so no Metal5 strap would form a via with them. Both hub SRAMs are
therefore fed by TopMetal1 straps of their own, which cross the stripes
with stacked vias down to Metal4. Their pitch is a third of the core
pitch, so that every core strap of either net continues one of them. The
straps run over the whole macro, so they reach both supply bands: the
periphery band within 38.8 um of the pin edge, where ``VDD!`` and ``VSS!``
stripes lie, and the array band behind it, which also holds
``VDDARRAY!``. The following table gives the stacked vias of the final
layout, counted once from its DEF.

====================  =====  ===============  ==========
SRAM                  net    periphery band   array band
====================  =====  ===============  ==========
calibration table     VDD    144              216
calibration table     VSS    108              216
detection buffer      VDD    204              408
detection buffer      VSS    204              408
====================  =====  ===============  ==========

Metal5 is not laid over the hub's logic, because its straps would run
parallel to the Metal1 rails and the grid generator then takes every rail
as unconnected. The grid generator stops each strap short of a macro, so
the collinear breaks of under 20 um, at the slices' south edges and at
both SRAMs' south ends, are bridged on TopMetal1 after the grid is built
(332 bridges). The supply pins VDD!, VDDARRAY! and VSS! of both SRAMs and
VDD, VSS of the slices are joined to the nets VDD and VSS, and the
connectivity of both nets is checked after the bridges. The chip feeds the
TopMetal1 straps from its TopMetal2. The sign-off command's static IR drop
of the top, fed over its TopMetal1 supply pins, is 0.067% against the
level's 1.5% (section 11.5).

8 Scan
======

Every register is swapped to its scan twin (sg13g2_sdfrbp or
sg13g2_sdfrbpq of the same drive) after the floorplan and before the power
grid, with its scan enable on ``scan_en`` and its scan input looped to its
own output until the chains are stitched. After the first global placement
the hub's registers are cut into eight chains by location: bands from
south to north, each walked in 15 um rows west to east and back, so that
every hub segment ends beside slice 0. A register whose output feeds only
the D input of another register of its clock tree (a synchronizer or shift
stage) is followed by that register, so no chain leaves a synchronizer's
first stage for a third register. Chain k then enters slice 0 at
``scan_in[k]``, passes chain k of every slice west to east and leaves slice
3 for ``scan_out[k]``.

A lockup latch (sg13g2_dllrq_1, open while the launching clock is low, its
reset tied high) is placed where a chain passes from the APB clock tree to
the core clock tree, and before slice 0. The following table gives the
chains of the current placement.

==========================  ==========================================
item                        value
==========================  ==========================================
scan flops in the hub       1,228
hub flops per chain         143 to 170
lockup latches              16
``scan_en`` tree            179 buffers for 978 sinks in an earlier
                            placement, not counted again
==========================  ==========================================

9 Timing budgets
================

9.1 Clocks
----------

The clocks and their settings are those of the Spirula-BDU specification,
section 11. Each mode has its own constraint file,
``constraints/bdu_func.sdc`` and ``constraints/bdu_shift.sdc``.

==============  ========  =====  =================================================
clock           period    mode   source
==============  ========  =====  =================================================
``clk``         8.0 ns    func   port ``clk``
``pclk``        20.0 ns   func   port ``pclk``
``scan_clk``    40.0 ns   shift  port ``scan_clk``, through the clock muxes in
                                 ``u_clkrst``
==============  ========  =====  =================================================

Every clock has 0.24 ns of setup and 0.05 ns of hold uncertainty. Cells
and nets are derated by 5% early and late. The modes are set by case
analysis on ``test_mode`` and ``scan_en``.

9.2 Ports
---------

Port budgets count from the mean clock arrival at the registers. Every
input is driven by sg13g2_buf_4 and every output is loaded with 10 fF. The
scan budgets are a fifth of the period of the clock that times them.

=============================  =====  ==========  ==========  ==============
ports                          mode   input       output      clock
=============================  =====  ==========  ==========  ==============
``bf_*``                       func   0 to 3.6    0 to 3.6    ``clk``
``det_*``                      func   0 to 3.2    0 to 3.2    ``clk``
``apb_*``                      func   0 to 9.0    0 to 9.0    ``pclk``
``scan_in``, ``scan_out``      func   0 to 1.6    0 to 1.6    ``clk``
every data port                shift  0 to 8.0    0 to 8.0    ``scan_clk``
``rst_n``, ``presetn``         shift  0 to 8.0                ``scan_clk``
=============================  =====  ==========  ==========  ==============

In shift mode the resets are driven by the tester and timed against
``scan_clk``, because the synchronizers are bypassed.

9.3 Exceptions
--------------

The exceptions are bounds, never full false paths or clock groups.

======================  =====================================  ==================================
path                    bound                                  reason
======================  =====================================  ==================================
``rst_n`` to all        8.0 ns, latency ignored, no hold       released by the synchronizers
``presetn`` to all      20.0 ns, latency ignored, no hold      released by the APB synchronizer
``pclk`` to ``clk``     8.0 ns, latency ignored, no hold       four-phase handshake, data held
``clk`` to ``pclk``     8.0 ns, latency ignored, no hold       acknowledge and read data held
======================  =====================================  ==================================

9.4 Broadcast
-------------

The broadcast leaves a hub register and reaches slice 3's input register
through the feed-throughs of three slices, up to 5.4 mm in one cycle.
Placed beside slice 0, the hub register ``u_ingress.bc_pair[10]`` reaches
slice 3's ``bc_in_pair[10]`` at 4.10 ns through the slice views'
feed-through arcs, against a setup time of 0.72 ns at slice 3, which
leaves 2.94 ns of setup slack. The worst broadcast input is
``bc_in_first`` at +2.52 ns.

10 Results at placement
=======================

The figures below come from one run of ``make place-top`` on the final
slice's views of section 4.2, before the lost-ping mend and the
calibration history, and were not measured again. Timing was taken at the slow corner
(1.08 V, 125 C) in func mode, with placement parasitics and ideal clocks.
The slice is timed by its slow Liberty view, so paths inside the slices
are not part of these figures. Hold is shown before any hold repair.

==========================================  ================================================
figure                                      value
==========================================  ================================================
setup WNS, TNS                              +1.028 ns, 0 ns
worst setup path                            ``bf_first`` to ``u_ingress.sample[15]``
``pclk`` group                              +7.331 ns (``apb_paddr[5]`` to
                                            ``u_regs.acc_wdata[7]``)
result chain between slices                 +3.31 ns (into ``res_in_valid``)
reset bound                                 +3.30 ns (``rst_n`` to ``u_slice3/rst_n``)
recovery                                    +2.621 ns
hold WNS, TNS                               -0.603 ns, -27.102 ns, into the detection
                                            buffer's ``A_DIN``
instances after placement                   4,296 (845 repair buffers, 6 macros)
cell area after placement                   89,336 um2 in the hub, 31.1% of its free core
trial global route                          no overflow
trial detailed route at both SRAMs          186 of 186 and 318 of 318 pins reached,
                                            no violation
==========================================  ================================================

The worst setup paths are logic, not wire. Each starts at ``bf_first``
with its 3.6 ns input budget and passes 17 cells of the ingress sample
counter after the input buffer.
The following table breaks the worst path down. Its required time is the
8 ns period less 0.24 ns of uncertainty and 0.357 ns of setup.

==========================================  =========  =========
segment                                     delay      arrival
==========================================  =========  =========
input budget                                3.600 ns   3.600 ns
port and input buffer                       0.152 ns   3.752 ns
mark decode and 16-bit sample count         2.623 ns   6.375 ns
required time                                          7.403 ns
==========================================  =========  =========

The margin is set by the RTL. The sample count of a ping restarts from
``bf_first`` in the cycle in which the mark arrives, so the whole count
lies behind the input budget.

The placed layout is drawn in ``build/bdu/bdu_placed.png`` (the whole
strip) and ``build/bdu/bdu_placed_hub.png`` (the hub and the west end of
slice 0, committed as ``runs/bdu_placed_hub.png``), with KLayout from the
placed DEF.

An early sign-off run on the placed DEF (``signoff run`` with
``--early``) judged the top's constraints in both modes at three corners,
with the slice views of section 4.2 loaded. The following table gives its
result.

===============  =======  =========================================
check            result   items
===============  =======  =========================================
lock             PASS     2 of 2
sdc              PASS     22 of 22
constrained      PASS     19 of 19
exceptions       PASS     3 of 3
placement        N/A      no taps are needed in this kit
verdict          PARTIAL  the remaining checks need a routed layout
===============  =======  =========================================

The clock tree, hold repair, routing and timing at the fast corner are
described in section 11.

11 Clock tree and routing
=========================

The figures of this section come from one run of ``make final-top``
before the lost-ping mend and the calibration history, and were not
measured again on the layouts of this checkout, whose figures are in
sections 11.5 and 12 to 15 and in the run record of the calibration of
owed pings. ``make final-top`` runs the stages ``cts-top``, ``grt-top``, ``route-top`` and ``final-top``
after ``place-top``. That run placed the top anew with the clock pins of
section 6, after the framing counter's error count was given a register
of its own, on the views of the slice's final database (section 4.2). Its
placement had +0.363 ns of setup slack and -0.598 ns of hold slack at the
slow corner with ideal clocks. Each stage saves its database in
``build/bdu`` and is run again only when the content of its inputs
changes.

11.1 Clock trunk
----------------

The core clock leaves the clock mux ``u_clkrst.u_core_mux`` beside the
west clock pins. A trunk of sg13g2_buf_16 cells, built before the tree,
runs from there down to the south channel and east along it to the middle
of the strip. There it splits in two, and each half splits again at the
centre of its pair of slices, so that every slice's ``clk`` pin is reached
through the same cells and the same length of wire. A tap cell in the
highest channel row below each pin drives the last 7.6 um up to it. The
tree builder leaves the trunk as it is and balances the hub's registers
against the trunk's delay and the insertion delay of the slice's timing
view. The following table gives the parts of the trunk.

==================================  ==============  ==================  =======
part                                length          segments            cells
==================================  ==============  ==================  =======
root cell beside the mux            none            none                1
mux to the middle (x = 3478.08 um)  3493.1 um       5 of 698.6 um       5
middle to the two pair centres      2 x 1459.2 um   2 of 729.6 um each  4
pair centres to the four pins       4 x 729.6 um    1 each              4
taps below the pins                 7.6 um each     1 each              4
trim after the root                 none            none                1
==================================  ==============  ==================  =======

The longest segment is half the slice pitch, and the router put the
segments on Metal5. A trial on an earlier placement with segments of
365 um gave about 0.13 ns a stage at the slow corner. A stage over 730 um
of Metal5 costs about the same, so the longer segments nearly halve the
trunk's delay. The stock tree builder, tried on that placement without a
trunk, moved the clock mux 2 mm east, reached the slices through 35 to 45
levels and left 0.78 ns of slew at a register.

The placement estimate prices the trunk's segments slower than the global
route does, so after global routing the slices' registers were 0.300 ns
(slow) and 0.033 ns (fast) ahead of the hub's. A buffer is therefore added
after the trunk's root cell on the global routes while that brings the two
closer at both corners, and one trim buffer took the offsets to 0.206 ns
and -0.009 ns.

11.2 Hub tree, SRAMs and test controls
--------------------------------------

The tree builder works with clusters of at most 8 sinks, the fanout limit
of the kit's Liberty, and at most 160 um between root buffers. It made 213
clock buffers for ``clk`` and 38 for ``pclk``, and balanced the five clock
gates' branches with the rest. The clock muxes are held in place and are
not copied.

Each hub SRAM is clocked ahead of the core registers by a lead of 0.70 to
1.00 ns at the slow corner. The lower end clears the hold time of
``A_DIN``, which was missed by about 0.6 ns with ideal clocks, and the
upper end keeps 0.3 ns of the 1.3 ns of ``A_MEN`` setup. The tree gave the
SRAMs leads of 1.25 and 1.26 ns, so six sg13g2_buf_2 cells were put ahead
of their clock pins, which left 0.95 ns (calibration table) and 0.98 ns
(detection buffer).

In shift mode ``scan_clk`` drives both the core and the APB tree, so the
APB tree is delayed to the core tree's mean arrival by a chain of 35
sg13g2_buf_2 cells after the APB clock mux. This took the APB registers
from 0.91 to 4.18 ns at the slow corner, against 4.23 ns for the core
registers. The functional mode does not see this delay, because its
crossings between ``clk`` and ``pclk`` are bounded without clock latency.

The following table gives the clock arrival after extraction in functional
mode. A slice's registers are counted at its ``clk`` pin plus the largest
insertion delay of its timing view.

===========================================  ==============  ==============
quantity                                     slow            fast
===========================================  ==============  ==============
core registers, mean arrival                 4.068 ns        1.711 ns
core registers, spread                       0.101 ns        0.035 ns
APB registers, mean arrival                  4.274 ns        1.831 ns
slice ``clk`` pins                           1.790 to        0.827 to
                                             1.804 ns        0.834 ns
slice view, largest insertion delay          2.101 ns        0.872 ns
slice registers                              3.891 to        1.698 to
                                             3.905 ns        1.705 ns
lead of the calibration table                0.929 ns        0.378 ns
lead of the detection buffer                 0.928 ns        0.378 ns
===========================================  ==============  ==============

The slices' registers therefore lie 0.18 ns ahead of the hub's at the slow
corner and within 0.02 ns at the fast corner. The clock gates take their
test enable from ``scan_en``, whose tree has 209 buffers in 13 levels for
980 sinks with a fanout of at most 8. ``test_mode`` reaches its 8 sinks
through 2 buffers.

11.3 Timing repair
------------------

After the tree the functional constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival, and timing is repaired at the slow and fast
corners together, with the slices' and the SRAMs' views of both corners
loaded. Hold is repaired to a margin of 0.1 ns, which the SRAM inputs of
this kit need. For the repair ``scan_en`` is left free, so that the scan
shift paths are timed, and the hold checks between ``clk`` and ``pclk``
are kept, since in shift mode one clock drives both trees. The resets that
reach their registers straight from the ports through the synchronizers'
test bypass are timed in shift mode only. A second hold repair therefore
runs after the tree with the shift constraints, at both corners and to the
same margin. The global route stage repairs again on the routed wires.
The following table gives what each repair added.

=======================================  ===================================
repair                                   cells
=======================================  ===================================
after the tree, functional mode          113 buffers, 368 cells resized,
                                         166 hold buffers
after the tree, shift mode               67 hold buffers
global route, slew and load              28 buffers
global route, timing                     158 hold buffers
=======================================  ===================================

11.4 Routing
------------

Signals are routed on Metal1 to TopMetal1, and TopMetal2 is left to the
chip. The following table gives the global route's capacity adjustments.

==========================  ==========  ===================================
layer                       adjustment  reason
==========================  ==========  ===================================
Metal1                      0.80        rails and cell pins
Metal2                      0.65        most cell and SRAM pin access
Metal3                      0.50
Metal4 to TopMetal1         0.15
==========================  ==========  ===================================

The slice abstract shows no gate area behind its inputs and no diffusion
behind its outputs. Before global routing an sg13g2_antennanp diode is
therefore put beside each of the 236 slice inputs that a top cell or port
drives and beside each of the 86 top gates that a slice drives. Nets from
slice to slice only cross the 9.12 um gap, where no row is left, and get
none. Of these diodes 58 stand more than 20 um from their pin, the
farthest 153.4 um, because the pins of slice 0 that face the detection
buffer's keep-out have no row beside them. The global route found 1
antenna violation, which was repaired with 30% of margin on the ratio,
and the detailed route left none. Fill cells are sg13g2_fill_1 to
sg13g2_fill_8 without decap cells.

The global route used 12.1% of the capacity. It left three Metal2 gcells
one track over their capacity, in the logic column at y = 684 to 691 um,
where the column meets the open rows below the calibration table's
keep-out. The detailed route took 51 s at 4 threads and left one Metal2
spacing violation at the table's pin edge (x = 128.1 um, y = 920.4 um).
The route repair stage (``flow/bdu/route_repair.tcl``) removed the
wires of its two nets and routed them again on the routed layout, which
left no violation. The following table gives the routed wire by layer,
from the sign-off run's figures.

==========  ============
layer       wire
==========  ============
Metal1      9,029 um
Metal2      91,863 um
Metal3      105,067 um
Metal4      91,079 um
Metal5      47,408 um
TopMetal1   2,652 um
TopMetal2   0 um
==========  ============

11.5 Results
------------

The following table gives the top's timing at each stage of that run.
Placement is timed with ideal clocks, the clock tree stage with
placement parasitics, the global route with its own estimate and the
final layout with the OpenRCX extraction scaled for each corner, each
corner in a session of its own with the committed constraints of each
mode. The sign-off column is the top's whole sign-off run.

==========================  =========  =========  =========  =========  =========
figure                      placed     tree       global     final      sign-off
                                                  route
==========================  =========  =========  =========  =========  =========
setup WNS, slow, func       +1.028 ns  +0.637 ns  +0.579 ns  +0.611 ns  +0.589 ns
setup TNS, slow, func       0          0          0          0          0
hold WNS, slow, func        -0.603 ns  +0.235 ns  +0.242 ns  +0.226 ns  +0.226 ns
hold WNS, fast, func        not timed  +0.101 ns  +0.101 ns  +0.070 ns  +0.070 ns
hold WNS, slow, shift       not timed  +0.236 ns  +0.242 ns  +0.226 ns  +0.226 ns
hold WNS, fast, shift       not timed  +0.084 ns  +0.079 ns  +0.070 ns  +0.070 ns
==========================  =========  =========  =========  =========  =========

Setup at the fast corner is +2.66 ns or more at every stage. Hold repair
after the tree asks the 68 core-clock outputs (``bf_ready`` and ``det_*``)
for 0.2 ns more hold than the constraints (``flow/bdu/port_hold.tcl``),
because flat timing of the strip counts their budgets from the mean clock
arrival of every register, slices included.

The top laid out from the present RTL, whose hub keeps the calibration
setting of every owed ping, has +0.176 ns of setup slack at the slow
corner and +0.072 ns of hold slack at the fast corner in functional
mode, in the flow's own extraction at the final stage. Its worst setup path ends in the ingress sample
counter (``u_ingress.sample[14]``), as in section 10.

The whole sign-off run of the top (``signoff run signoff/bdu.toml
--record``) gave SIGNOFF PASS on all 30 checks that it judges, with a die
of 7,089,463 um2 against the goal of at most 7,250,000 um2, 257.3 mW on
the sustained workload and a static IR drop of 0.067%. It takes the slice
as a black box in DRC and LVS on the strength of the slice's own passing
whole run on the same GDS. Flat timing of both levels (``make
flat-timing``) gives setup +0.091 ns and hold +0.070 ns, with every
loaded driver annotated. The runs are recorded in the run record of the
hub redesign.

11.6 Layout
-----------

The final layout is ``build/bdu/final/bdu.def`` and ``bdu.gds``, with the
slices' GDS and the hub SRAMs' GDS merged in. Metal fill is added to the
GDS alone in the final stage, on Metal1 to TopMetal1 outside the slices
and the SRAMs (``scripts/metal_fill.py``, Spirula-BDU physical design:
the slice, section 6.8). The layout is drawn in ``build/bdu/final/bdu.png``
(the whole strip, committed as ``runs/bdu_final.png``) and ``bdu_hub.png``
(the hub, ``runs/bdu_final_hub.png``), with KLayout from the final DEF,
and from the merged GDS in ``runs/bdu_strip.png``.

The kit's density rules are not part of the configured sign-off. Run
once on the filled strip, they fail only the global TopMetal2 minimum,
a layer that the block leaves to the chip (run record of density and
metal fill). The stricter antenna deck for the diodes at the slice
boundary was not run.

12 Release 1.1 ECO
==================

Release 1.1 changes the top by a functional ECO on its final database of
release 1.0 (``flow/bdu_eco/``), so that every cell, wire and pin of
release 1.0 stays where it is unless the change needs it. The patched RTL
is synthesized on its own, and ``scripts/eco_patch.py`` compares its
netlist with release 1.0's synthesis netlist by simulating both on the
same random values at every named cell. The cone behind each changed pin
is cut at nets whose values release 1.0 already has, so the patch reuses
the existing logic. Registers are matched by name and cell type, not by
drive strength, because the two syntheses may size a register
differently and the layout keeps its own.

The ECO stage reads the final database with its extraction, removes the
fill cells, adds the patch gates, moves the changed pins and removes the
gates that are left without loads. A net of the layout that the patch
reads may already drive the 8 pins that Liberty allows; its driver then
gets a copy on the same inputs (``eco_copy_<driver>``), which drives the
patch's pins on that net, and the old net keeps its pins and wires. The
new cells start at the mean of the cells on their nets and are legalized
with every other cell locked. Only the nets whose pins changed lose their
wires, and the global route is updated incrementally. The detailed router
repairs its neighbours as it goes, so every other net's wiring is held as
special wiring while it routes the touched nets, except the nets with
wiring on Metal1 to Metal3 over a pin that it must join, without which it
finds no access point to some pins. A neighbour that it names in its
report is routed again with every other wire held. The fill cells are put
back, and the final stage is that of section 11.6. The following table
gives the settings of the stage that differ from the top's flow.

=========================  ================================================
setting                    value
=========================  ================================================
start                      final database of release 1.0 and its per-corner
                           extraction
placement                  new cells only, every other cell locked
fanout                     a copy of a driver whose net the patch would take
                           past 8 pins
routing                    the nets whose pins changed, incremental global
                           route, detailed route with the top's seed and
                           every other net held but those over a pin to join
repair                     none; timing and limits are met without it
=========================  ================================================

The patch drives the D of ``u_detbuf.det_data[3]``, the flop of record
bit 3, through seven gates and no flop: two nand2, an or2, a nor2b, a
nand3, an a21oi and an o21ai. The and2 ``_05345_``, which gave the bit
its release 1.0 value, is left without a load and removed. Two nets that
the patch reads already drive 8 pins, so the stage copies their drivers.
The inverter ``_03597_`` is copied as ``eco_copy__03597_`` on the net
``eco_copy__01136_``, and the inverter ``_05504_`` as
``eco_copy__05504_`` on ``eco_copy__03043_``. The following table gives
the goals of the level in ``signoff/bdu_eco.toml``, each an upper bound
derived from the patch, and the figures that the frozen check of the
sign-off command counts against the release 1.0 layout.

=================  ==============================================  =====  =====
figure             derivation                                      goal   count
=================  ==============================================  =====  =====
cells_added        7 patch gates, 2 copies of drivers and a        12     9
                   repair buffer for up to three of them
cells_removed      the dead gate                                   1      1
cells_moved        every start cell locked                         0      0
nets_rerouted      the patch's own 25 nets (7 new, 11 that gain a  50     39
                   pin, 1 removed and 3 for each copy) and as
                   many again for neighbours
=================  ==============================================  =====  =====

Release 1.0 has no spare cells, so the ECO changes the base layers. The
frozen check of the sign-off command holds ports, pins, pin order,
outline, placement and the clock tree against release 1.0. It counts 39
nets whose wiring differs from release 1.0, where the stage's own list of
routed nets names 22.


13 Release 1.2 spare cells
==========================

Release 1.2 adds spare cells to the hub of the final top of release 1.1,
and takes the slices of release 1.2 (Spirula-BDU physical design, slice
section 7), whose abstract is that of releases 1.0 and 1.1. The spares
are built as in the slice: clusters of one mix, every input tied to a tie
cell of the cluster, every output open, names ``spare_<cluster>_<nn>`` and
``spare_<cluster>_tie<k>``. The settings are in
``flow/bdu_spares/spares.toml``.

13.1 Mix
--------

The hub's mix is the slice's without the second inverter, the second NAND
gate and the OR-AND-invert gate, because the hub is sparse and needs
more clusters for its area. The following table gives the mix and each
type's use in the final top of release 1.1.

======================  =====  =================================
cell                    count  cells of the type in the top
======================  =====  =================================
``sg13g2_inv_1``        1      660
``sg13g2_buf_1``        1      1,001
``sg13g2_buf_4``        1      101
``sg13g2_nand2_1``      1      183
``sg13g2_nor2_1``       1      105
``sg13g2_and2_1``       1      28
``sg13g2_or2_1``        1      27
``sg13g2_xnor2_1``      1      49
``sg13g2_mux2_1``       1      51
``sg13g2_a21oi_1``      1      70
``sg13g2_sdfrbpq_1``    1      1,203
``sg13g2_tielo``        3      ties of the cluster's 24 inputs
======================  =====  =================================

13.2 Clusters
-------------

The logic region is the whole hub, from the core's west edge to slice 0
and from the core's south edge to its north edge, because the hub's logic
lies in three groups around its two SRAMs (section 3) and a fix can fall
in any of them. The hub's 5,740 standard cells fill about two fifths of
its free area, so a regular pattern would put most clusters where there
is no logic. The targets are therefore the 12 points that reach the hub's cells
best, found by a minimax search in the Manhattan metric from
farthest-first starts on a 5 um grid of free sites
(``scripts/spare_plan.py``, command line in the settings). On the final
top of release 1.1 the farthest of the 5,740 cell centres lies 134.9 um
from its target, which leaves 15 um for the clusters' spread within the
reach target of 150 um. The targets are planned again whenever the 1.1
top is laid out again.

The 12 clusters hold 132 spare cells and 36 tie cells. The spares are
2.2% of the top's 6,034 standard cells and 2.3% of the hub's, and 2.8%
of the top's with their ties. This is above the share of about 1 to 2%
that a dense block would need, because the reach target sets the count in
a sparse hub. The cells of the south channel, the slice gaps and the ties
east of slice 3 lie outside the hub and are not counted for reach.

13.3 Spare stage
----------------

The stage is the slice's (``flow/spares/spares.tcl``) on the final
database of release 1.1 with its extraction. The stage first compares
the 1.2 slice abstract with the one that the start layout was built with
and stops if they differ. In the sparse hub, sites clear of Metal2
wiring lie further from the targets, so a spare is placed again only when
the first pass leaves it more than 40 um away. The final stage is that of
section 11.6, with the 1.2 slice's GDS and views. The following table
gives the goals of the stage and the figures that the frozen check of
the sign-off command counts against the final top of release 1.1.

=================  ========================================  =====  ======
figure             derivation                                goal   result
=================  ========================================  =====  ======
cells_added        12 clusters of 11 spares and 3 ties       168    168
cells_removed      none                                      0      0
cells_moved        every start cell locked                   0      0
nets_rerouted      36 tie nets and as many neighbours        72     57
=================  ========================================  =====  ======

The tie cells drive 36 tie nets. Each cluster's centre lies within
25.78 um of its target, c07's being the farthest. With every other net's
wiring held, the router finds spare pins shut in, so the stage frees the
41 nets over them for the router. The spare check on the final hub finds
every cell within 150 um of a complete cluster, the farthest being the
tie cell ``u_detbuf.u_mem.g_256x64.u_macro_101``, 149.53 um from c09.


14 Release 1.3 metal-only fix
=============================

Release 1.3 changes the function of the hub after the masks of release
1.2 are made: record bit 4 becomes ``uncalibrated`` and ``ID`` reads
version 2 (Spirula-BDU specification, section 8, and the interface
specification, sections 2 and 3). The fix is made from the hub's spares
of release 1.2 in the metal layers alone (``flow/bdu_metal_eco/``), on
the final top of release 1.2 with its slices.

14.1 Gate-level fix
-------------------

The fix is written against the netlist that the final release 1.2
database holds. Its gates carry release 1.0's synthesis names, the cells
of the 1.1 patch (``eco__*``) and the spares, so a name from the 1.1
resynthesis of the RTL can mean another gate there. The new nets are
named ``meco_*``. The release 1.3 RTL is synthesized on its own, and
``scripts/metal_eco_plan.py`` simulates it with the 1.2 netlist on the
same random values at every register, macro and input port. Exactly
three register inputs change, and no state is needed that a flop of the
1.2 netlist does not hold:

- ``u_detbuf.det_data[4]$_DFF_PP0_/D``, the flop of record bit 4, which
  synthesis of release 1.0 kept because it carries ``im[4]`` of monitor
  records. Its D is ``_02885_`` (monitor record and ``rx_data[4]``). The
  term ``~monitor_in & head_rec[3] & ~calib_on`` (found, no monitor
  record, calibration off) is held by ``_03041_``, ``net1662`` and
  ``net1661``, three inverters of ``_03040_``, so one OR gate of
  ``_02885_`` and the term gives the new D. Each of the three nets drives
  the 8 pins that Liberty allows, and only ``net1661`` runs below Metal4.
  A spare buffer on ``net1661`` therefore takes one of its loads,
  ``_05575_/B1``, and drives the OR gate as well. The plan script counts
  a pin that the fix moves off a net as room on it.
- ``u_regs.prdata[8]$_DFF_PP0_/D`` and ``u_regs.prdata[9]$_DFF_PP0_/D``,
  the read-data flops of ``ID`` bits 8 and 9. An ``ID`` read is a register
  index of 0 (``paddr[2]`` and ``paddr[3]`` low) outside a read completion
  (``_01218_`` high). There the old D of bit 8 (``_02073_``) is the local
  read strobe, because ``ID`` bit 8 was 1. Bit 8's new D is the old one
  ANDed with the inverse of an ``ID`` read. The o21ai that drives the old
  D of bit 9 (``_04538_``, net ``_02077_``) has no constant input, so
  the fix builds bit 9's D in full. An exhaustive compare shows that at
  an ``ID`` read the release 1.3 D of bit 9 is its old D ORed with the
  old D of bit 8, and elsewhere it is the old D. An or2 and a mux2 give
  it.

Random values at the registers and ports seldom hit a decode of ten
address bits, so the script proves every register input that the fix
reaches through gates as well, over every value of the registers and
ports that it depends on (5, 24 and 27). The D of ``det_data[59]``,
behind the load that the bit-4 buffer takes, depends on 53 and is
compared on random values alone. The equivalence check of the level
proves it with the rest.

The fix reads the old D of bits 8 and 9, short nets beside their flops,
because the decode's own nets are long and can run on Metal4. It takes
``paddr[2]`` and ``paddr[3]`` from buffered copies of their ports
(``net932`` and ``net1936``), because the sign-off command refuses a port
that meets logic without a buffer. A net that a gate other than a buffer
reads is therefore never taken at its port. The following table gives
the eight gates, the spare that each takes and the nets that it joins.
The three gates of the ``ID`` read lie in cluster c07, bit 9's or2 and
mux in c06, bit 8's and2 and the bit-4 buffer in c08, and bit 4's or2 in
c10 by the det_data flops at the north. The or2 ``spare_c11_06`` is left
out of the plan (``MECO_EXCLUDE``), which keeps bit 4 on
``spare_c10_06``, the spare that the bound fix and the stage's bad case
name.

==================  ==================  ==================================  ===================
function            spare               inputs                              output
==================  ==================  ==================================  ===================
bit 4 term          ``spare_c08_01``    ``net1661``                         bit 4's OR and
                    (buf_1)                                                 ``_05575_/B1``
bit 4               ``spare_c10_06``    ``_02885_``, bit 4 term             D of det_data[4]
                    (or2)
paddr[2]            ``spare_c07_01``    ``net932`` (``apb_paddr[2]``        index 0
                    (buf_1)             after a buffer)
index 0             ``spare_c07_04``    paddr[2], ``net1936``               ID select
                    (nor2)              (``apb_paddr[3]`` after a buffer)
ID select           ``spare_c07_03``    index 0, ``_01218_``                low at an ID read
                    (nand2)
ID bit 8            ``spare_c08_05``    ``_02073_``, ID select              D of prdata[8]
                    (and2)
bit 9 strobe        ``spare_c06_06``    ``_02077_``, ``_02073_``            bit 9's mux (A0)
                    (or2)
ID bit 9            ``spare_c06_08``    bit 9 strobe, ``_02077_`` (A1),     D of prdata[9]
                    (mux2)              ID select (S)
==================  ==================  ==================================  ===================

The script chooses the spare of each gate, and the buffered copy of each
input net, with the least sum of distances to the nearest pin of every
net that it joins (2,076.7 um for the eight). It then applies the bound
fix to the 1.2 netlist and compares every register input with the 1.3
netlist again, each changed pin over every value of its sources, and
reports ``FIX MATCHES``. The four bad cases of the plan
(``tests/cases/metal_eco_plan/``) are this fix with one edit each, and
the script refuses each with its own message.

14.2 Layers
-----------

Every mask that the fix changes is paid for again, so the fix is bound
to the fewest layers that route it. The spares' pins are on Metal1, and
their tie nets, like every net that the fix joins or frees, run on
Metal1 to Metal3 in release 1.2. The script refuses a net whose wiring
reaches Metal4 or above, and the router takes the touched nets on Metal1
to Metal3 only. With Metal2 as the router's lowest layer, a spare's pin
could find no access point between the held wires of its neighbours. The
fix may therefore change Metal1, Via1, Metal2, Via2 and Metal3, and
detailed routing ended with no violation. A held neighbour that the
router names against a touched net is routed again on its own if its
wiring lies on those layers, and the stage stops if it does not; in
this layout the router named none. ``[frozen] layers`` in ``signoff/bdu_metal_eco.toml`` lists every
other routing and cut layer: Cont, Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2.

14.3 Stage
----------

The stage reads the final database of release 1.2 and stops unless each
cell that the fix joins, and the driver of every net that it joins, is
of the master that the fix was derived for. It then moves the spares'
inputs from their tie nets to the fix's nets, joins the new nets and
moves the four load pins. The 20 touched nets lose their wires. Every
other net's wire is detached and held as special wiring, the touched
nets are routed on Metal1 to Metal3, and the held wires are put back
unchanged. No cell is placed, moved, resized or removed, and the stage
stops if one is. The fill cells stay as they are. The final stage is
that of section 11.6, with metal fill on the GDS.

The clock tree and the scan chains gain no sink, because all eight
spares are gates. ``[frozen]`` keeps ports, pins, pin order, outline, base
layers and clock tree against the final top of release 1.2 with no
exception. The following table gives the goals of the level, derived
from the bound fix, and the figures of the stage.

=================  =============================================  =====  ======
figure             derivation                                     goal   stage
=================  =============================================  =====  ======
cells_added        a metal-only fix                               0      0
cells_removed      a metal-only fix                               0      0
cells_moved        a metal-only fix                               0      0
cells_resized      a metal-only fix                               0      0
nets_rerouted      8 new nets, 7 nets that gain or lose a pin,    20     20
                   5 tie nets, no neighbour (all other wiring
                   held)
=================  =============================================  =====  ======

14.4 Metal fill and masks
-------------------------

Metal fill is drawn again on the final DEF with the tiles and rules of
release 1.2. Fill depends only on the shapes of its own layer, so it
changes only where the fix's wiring needs room, on Metal1 to Metal3. The
mask list compares the merged GDS of release 1.3 with that of release 1.2
layer by layer (``scripts/mask_list.py``) and gives the masks that the
chip team orders: Metal1, Via1, Metal2, Via2 and Metal3, the layers of
section 14.2. The fill of Metal4, Metal5 and TopMetal1 is that of
release 1.2.

15 The 137.5 MHz grade
======================

Release 1.4 lays the top out again as ``bdu_fast`` with ``clk`` at 7.27 ns
and four ``bdu_slice_fast`` instances (Spirula-BDU slice physical design,
section 8), inside the outline of release 1.3 and with its pins. Its RTL
is that of release 1.3. The grade's settings files in ``flow/bdu_fast``
include the top's own and set only what the grade changes, and the port
budgets keep their nanoseconds.

15.1 Paths at 7.27 ns
---------------------

The release 1.3 RTL was synthesized with the grade's constraints (3,168
cells and 209,775 um2 with the two hub SRAMs, against 3,176 cells and
209,767 um2 at 8.0 ns) and taken through the top flow on the floorplan of
releases 1.0 to 1.3. The following table gives the worst setup slack of
each class at the slow corner (make target ``path-record-fast``), with
ideal clocks at placement and the tree after it. The final column is the
extraction of the final top with its spares.

===================================  =========  ==========  ======  ======
class                                placement  clock tree  route   final
===================================  =========  ==========  ======  ======
registers to registers               0.818      0.844       0.778   0.849
detection buffer ``A_MEN``           1.829      0.500       0.406   0.485
detection buffer other inputs        2.209      0.898       0.765   0.864
detection buffer read                1.080      1.959       1.981   2.010
calibration table ``A_MEN``          1.140      0.590       0.360   0.516
calibration table other inputs       1.030      0.456       0.290   0.426
calibration table read               0.818      1.754       1.712   1.764
clock-gate enables                   2.841      1.952       1.762   1.896
``det_ready`` to registers           0.710      0.456       0.206   0.353
core inputs to registers             0.612      0.204       0.206   0.235
registers to core outputs            2.643      1.688       1.755   1.784
into the slices                      1.708      1.711       1.733   1.735
broadcast at slice 3 (budget 3.8)    \-         0.255       0.306   0.316
===================================  =========  ==========  ======  ======

No class falls short at any stage. The worst path runs from ``bf_first``
into the ingress sample counter, as at 8.0 ns. Hold keeps 0.099 ns at the
fast corner in the flow's timing and 0.086 ns in the flat timing of the
strip.

15.2 Hub SRAMs
--------------

The enables (``A_MEN``) of the detection buffer and the calibration table
follow ``det_ready`` through the readout's issue logic, since a read is
issued when the output register frees. The following table breaks down
the worst enable path of the detection buffer at the slow corner.

==============================================  =========
step                                            ns
==============================================  =========
core flops' mean clock arrival, late derate     3.447
``det_ready`` budget                            3.200
issue logic to ``A_MEN``                        1.566
arrival at ``A_MEN``                            8.219
SRAM clock at the next edge, early derate       9.462
uncertainty and the macro's setup               -0.759
slack                                           0.485
==============================================  =========

The SRAM clock is led by 0.995 ns on the flops' mean arrival (mean of
early and late), and the early and late derates on a tree of about 3.3 ns
part its two arrivals by another 0.26 ns. Without the lead the enable
would keep about 1.48 ns. The tree sets the lead between 0.70 and 1.00
ns, whose lower end clears the hold of ``A_DIN``, as at 8.0 ns. The
following table gives the final figures of both SRAMs.

===========================  =========  ================  ==================
SRAM                         lead (ns)  ``A_MEN`` setup   other inputs setup
===========================  =========  ================  ==================
``u_detbuf.u_mem`` (256x64)  0.995      0.485 ns          0.864 ns
``u_calib.u_mem`` (256x32)   0.992      0.516 ns          0.426 ns
===========================  =========  ================  ==================

The enables meet their setup with the lead in place, so ``det_ready``
stays in the enables' cone and the readout keeps its two records in three
cycles. An earlier estimate of 0.57 ns before any lead, and so a miss of
0.36 ns at a lead of 0.93 ns, took the 1.3 ns that the enable kept with
ideal clocks at 8.0 ns less the 0.73 ns of period. It is not borne out:
with ideal clocks at 7.27 ns the enables keep 1.140 ns (calibration
table) and 1.829 ns (detection buffer) at placement, and the final layout
keeps about 1.48 ns before the lead.

15.3 Pins and changes
---------------------

The pin placer sets the west edge's pins from the netlist, and the grade's
netlist moved 163 of them by one or two tracks. A hook after pin placement
puts every signal pin back on the layer, shape and place of the final
release 1.3 top (``flow/bdu_fast/pins_keep.tcl``). Every other setting is
the top's own. The spare stage of release 1.2 places the hub's spares in
the grade's final top, with the same cluster contents and reach rule.
The grade's plan (``flow/bdu_fast/spares.toml``) draws its targets from
the grade's own final top, 13 of them rather than 12, because the grade's
core clock tree puts buffers south of the hub's SRAMs that the clusters
must reach as well. The farthest of the hub's 5,812 cell centres lies
126.3 um from its target. The spare check finds every cell of the hub
within 150 um of a complete cluster, the farthest being the diode
``slice_diode_216``, 140.86 um from c03.

In the second layouts of the lost-ping mend the grade's top met removal
in shift mode by 0.10 ns at the reset synchronizers after the tree, and
missed it by 0.11 ns at the fast corner once the global route and its
repair had run (``presetn`` to ``u_clkrst.u_apb_reset.chain[1]``). The
grade's shift-mode hold repair after the tree therefore asks 0.3 ns more
of the paths from ``rst_n`` and ``presetn`` (``TOP_RESET_HOLD_EXTRA`` in
``flow/bdu_fast/settings.mk``, ``shift_hold.tcl``); the 125 MHz top asks
none.
