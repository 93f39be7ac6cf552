.. ======================================================================
.. physical_top.rst : physical design of the top level bdu
.. ======================================================================

=======================================
Spirula-BDU top-level physical design
=======================================

1 Design
========

The top level ``bdu`` is a strip of about 5.7:1. The hub sits at its west
end over the full height, and the four slices ``u_slice0`` to ``u_slice3``
follow it east as copies of one hardened ``bdu_slice``. The broadcast and
configuration buses run east through the slices' feed-throughs, the result
chain runs west, and a narrow channel under the slices carries the clock
trunk, the resets, ``scan_en`` and ``test_mode``. Ports and registers are
those of the Spirula-BDU interface specification, section 1. The flow
settings and hooks are in ``flow/bdu``, and the tools that run each step
are described in the tools folder.

2 Outline
=========

2.1 Areas
---------

The outline is derived from the synthesized areas with a starting
utilization of 62%, counted as standard-cell area over core area less
macros and their keep-outs. The following table gives the areas that enter
the derivation. The slice figures come from the slice's own synthesis and
its floorplan-stage abstract.

==================================  ============  ==========================================
item                                value         note
==================================  ============  ==========================================
top's own logic, cells              3,162         3,021 without buffers, 969 registers
top's own logic, cell area          66,967 um2    at synthesis
top SRAMs                           142,669 um2   256x32 and 256x64
slice abstract                      1450.08 x     floorplan-stage abstract
                                    1103.76 um
slice cell area                     421,574 um2   at synthesis, each
==================================  ============  ==========================================

2.2 Derivation
--------------

The hub's logic needs 66,967 / 0.62 = 108,000 um2 of free area, which is
96 um of strip at the core height. The hub's width is set instead by its
two SRAMs and the detection pins between them (section 3), and the strip's
length by the slices on the strap pitch (section 4). Flat over the block,
the outline gives 38% at synthesis: 1,753,263 um2 of cells (hub and four
slices) in 4,569,958 um2 of free area. The 62% target is therefore a
ceiling here, and it is held by the floorplan check with a placement margin
of 8 points.

The outline is computed from the slice abstract at every run, so that a
change of the slice moves the strip with it. The table gives the result
for the current abstract.

==================  ======================================  ==============================
quantity            value                                   rule
==================  ======================================  ==============================
core height         1122.66 um (297 rows)                   5 channel rows + slice height
hub width           630.24 um                               section 3
slice pitch         1459.20 um (20 x 72.96 um)              strap pitch, gap at most 20 um
slice gap           9.12 um                                 pitch less slice width
east strip          4.80 + 15.36 um                         keep-out, then tie cells
core                (3.84, 3.78) to (6481.92, 1126.44) um
die                 6485.76 x 1130.22 um, 7.33 mm2          core + 3.84 and 3.78 um
free core           649,562 um2                             less macros and keep-outs
==================  ======================================  ==============================

3 Hub
=====

The hub is 630.24 um wide from the core's west edge to slice 0. The
calibration table ``u_calib.u_mem`` (RM_IHPSG13_1P_256x32_c2_bm_bist) lies
along the north edge, upright (R0) with its pins down, 5 um from the core's
west edge. The detection buffer ``u_detbuf.u_mem``
(RM_IHPSG13_1P_256x64_c2_bm_bist) is turned a quarter (R270) along the hub's
east side, so that its pin edge faces west to the hub logic. Both SRAMs
end within one row of the core's north edge. The orientation is chosen by where
the macro's ``A_CLK`` pin lands, and both SRAMs are found by master name
and instance pattern. The width is the sum of the table below.

=================================  =========
part                               width
=================================  =========
margin to the core edge            5.00 um
calibration table                  416.64 um
keep-out                           15.00 um
``det_*`` pin span                 44.82 um
keep-out                           15.00 um
detection buffer, turned           118.78 um
keep-out to slice 0                15.00 um
=================================  =========

The turned buffer's 346 signal pins all lie on its west edge on Metal2.
A trial detailed route of the placed top reached every one of the 318
pins that carry a load, with no router violation within 20 um of the
buffer. The other 28 pins are ``A_DOUT[27:0]``, which drive nothing because
the record's low bits are 0 (Spirula-BDU specification, section 6.3). The
turned buffer therefore stands, and the hub keeps its width.

The logic settles in three groups: the register file and calibration path
below the calibration table, the buffer's write and read path along its
pin edge, and ``bdu_ingress`` in the south-east corner beside slice 0's
broadcast pins.

4 Slices and channels
=====================

The slices are placed by query (master ``bdu_slice``, instances
``*u_slice*``, in index order) at x = 634.08 + k x 1459.20 um and
y = 22.68 um, upright. Their x positions fall on the slices' own TopMetal1
strap pitch, so that the straps of every slice lie on one grid of lines.
The south channel is five rows high (18.90 um). It is a soft placement
blockage east of the hub, so that only tree and repair buffers are
legalized there. The gaps between slices are closed whole by a hard
blockage, and no row is left in them. Slice 3 has a strip of rows on its
east side for the tie cells of its unused result inputs and for the scan
outputs.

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
clocks, resets, test, APB   west   from the core's south edge to 15 um below the
                                   calibration table
beamformer (``bf_*``)       south  the hub, west of slice 0's keep-out
detection (``det_*``)       north  between the two hub SRAMs' keep-outs
scan outputs                east   level with slice 3's ``scan_out`` pins
==========================  =====  ===============================================

The west edge holds ``clk``, ``pclk``, ``scan_clk``, ``rst_n``,
``presetn``, ``scan_en``, ``test_mode``, ``scan_in`` and ``apb_*``.
Horizontal edges carry pins on Metal2 and vertical edges on Metal3. Pins
may stand on adjacent tracks, which the 68 detection pins need in their
44.82 um span. The scan outputs leave on the east edge because every chain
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
Metal5           2.0 um     18.9 um     over the calibration table, crossing its Metal4
                                        supply stripes
TopMetal1        2.2 um     72.96 um    core straps on the slices' lines, VSS first
TopMetal1        2.2 um     24.32 um    over the turned detection buffer
TopMetal2        none                   kept for the chip
===============  =========  ==========  =================================================

The turned buffer's Metal4 supply stripes run east-west, parallel to
Metal5, so its own TopMetal1 straps cross them with stacked vias instead.
Its pitch is a third of the core pitch, so that every core strap of either
net continues one of them. Metal5 is not laid over the hub's logic: its
straps would run parallel to the Metal1 rails, and the grid generator then
takes every rail as unconnected. The grid generator stops each strap short
of a macro, so the collinear breaks of under 20 um, at the slices' south
edges and at the buffer's ends, are bridged on TopMetal1 after the grid is
built. The supply pins VDD!, VDDARRAY! and VSS! of both SRAMs and VDD, VSS
of the slices are joined to the nets VDD and VSS, and the connectivity of
both nets is checked after the bridges. The chip feeds the TopMetal1 straps
from its TopMetal2. IR drop has not been analysed at this level yet; its
budget is 1.5% per rail.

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
scan flops in the hub       969
hub flops per chain         111 to 133
lockup latches              16
``scan_en`` tree            175 buffers for 978 sinks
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
Placed beside slice 0, the hub register reaches slice 3's ``bc_in_pair``
at 1.82 ns with the slice's feed-through taken as 0.47 ns, which leaves
5.69 ns of setup slack.

10 Results at placement
=======================

Timing was taken at the slow corner (1.08 V, 125 C) in func mode with
placement parasitics and ideal clocks. The slice was timed by a stand-in
view with the real abstract's pins, fixed feed-through and register
delays, since the slice's own timing views do not exist yet. Hold is
shown before any hold repair.

=======================================  ================================================
figure                                   value
=======================================  ================================================
setup WNS, TNS                           +0.519 ns, 0 ns
worst setup paths                        ``bf_first`` to ``u_ingress.framing[14:0]``,
                                         +0.52 to +0.66 ns
``pclk`` group                           +6.50 ns (``apb_paddr`` to ``u_regs.prdata``)
reset and crossing bounds                +3.24 ns (``rst_n`` to ``u_slice3/rst_n``)
recovery                                 +2.83 ns
hold WNS, TNS                            -0.570 ns, -31.25 ns, into the detection
                                         buffer's ``A_DIN`` (0.89 ns macro hold)
instances after placement                4,319 (778 repair buffers, 16 latches)
cell area after placement                89,793 um2, 13.8% of the free core
trial global route                       no overflow
trial detailed route                     no violation
=======================================  ================================================

A placement driven by wire length alone missed setup by 1.129 ns on the
same paths. The framing-error counter was pulled north of ``bdu_ingress``,
between the beamformer pins on the south edge and the APB read path below
the calibration table, and one wire of 0.11 pF added 0.63 ns. Timing-driven
global placement brings the counter back beside the ingress logic; the
floorplan is the same in both runs.

=====================  ==============  ============
placement              setup WNS       setup TNS
=====================  ==============  ============
wire length only       -1.129 ns       -19.856 ns
timing-driven          +0.519 ns       0 ns
=====================  ==============  ============

Not done at this level: clock tree, hold repair, routing, IR drop, the
fast corner, timing with the slice's own views, and lockup latches
between slices.
