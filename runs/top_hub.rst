.. ======================================================================
.. top_hub.rst : hub redesign of the top to its planned width
.. ======================================================================

================================
Run record: hub redesign of bdu
================================

Cause
=====

The top's first layout signed off with a hub 630.24 um wide, which gave a
die of 7,330,340 um2 against the specification's goal of at most
7,250,000 um2. The width came from the calibration table, which lay
upright across the north of the hub (416.64 um) beside the turned
detection buffer. The hub then held 91,284 um2 of cells in 649,562 um2 of
free core, 14% as placed, and its south-west half was empty
(``bdu_placed_hub.png`` of that run).

Fix
===

The hub was laid out again from its data flow (Spirula-BDU top-level
physical design, section 3). The calibration table is turned (R90) along
the west edge at the north, its pins facing east, with the clock, test and
APB pins on the west edge below it. The detection buffer stays turned
(R270) along the east side, its pins facing west. The logic column of
129.56 um lies between the two pin edges, ``det_*`` leave on the north
edge above it, and ``bf_*`` enter on the south edge east of the table's
keep-out, beside ``bdu_ingress`` and slice 0. ``HUB_WIDTH`` is 417.12 um.

The table's Metal4 supply stripes now run east-west, parallel to Metal5,
so the table gets the buffer's kind of grid: TopMetal1 straps at 12.16 um
with stacked vias down to Metal4 (``flow/bdu/pdn.tcl``). The placement
script picks each SRAM's quarter turn by where ``A_CLK`` lands, and the
trial route at placement (``flow/bdu/sram_access.tcl``) now checks the pin
access of both SRAMs. The floorplan check accepts the table only turned
with its pins east, and now also holds the hub width, the die area and
each partition's starting utilization.

The arrangement was judged at placement and global route before the
detailed route was started. The first run met every figure, so no second
arrangement was tried.

Result
======

The following lines come from the floorplan and trial-route reports of
the placed run (``make place-top``) and the floorplan check.

.. code-block:: text

   bdu: detection buffer R270 at (287.18, 340.20), calibration table R90 at (8.84, 706.86), logic column 129.56 um
   u_calib.u_mem.g_256x32.u_macro: orientation R90, pins with a net reached: 186, missed: 0
   u_detbuf.u_mem.g_256x64.u_macro: orientation R270, pins with a net reached: 318, missed: 0
   note: hub utilization 0.292 at floorplan (84010 um2 of cells in 287312 um2 of free core), allowed 0.00 to 0.62
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

After this placement the hub's register block was changed for a failing
bench run (a request to the core raised on the reset value of
``core_up`` could hang every core access; Spirula-BDU specification,
section 11). The top was laid out again from synthesis on the same
floorplan. Its global route left three Metal2 gcells one track over
capacity in the logic column at y = 684 to 691 um, where the column meets
the open rows below the calibration table's keep-out, and the detailed
route left one Metal2 spacing violation at the table's pin edge:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_1094_ net:net6
           bbox = (128.0600, 920.3650) - (128.2600, 920.5600) on Layer Metal2

A route repair stage (``flow/bdu/route_repair.tcl``) now removes the
wires of the nets of any such violation on the routed layout and routes
them again; it left no violation. The final stage then adds metal fill to
the GDS outside the slices and SRAMs.

The following table compares the layout before and after. The earlier
figures come from the run record of the top-level sign-off, the later
ones from the whole sign-off run of the final layout (``signoff run
signoff/bdu.toml -j 4 --record``, 36 min, SIGNOFF PASS on 30 checks).
Setup slack is at the slow corner in func, hold the worst of all modes
and corners.

============================  ====================  ====================
figure                        before                after
============================  ====================  ====================
hub width                     630.24 um             417.12 um
die                           6485.76 x 1130.22 um  6272.64 x 1130.22 um
die area                      7,330,340 um2         7,089,463 um2
hub utilization, floorplan    not measured          29.3%
hub utilization, placed       14%                   31.1%
setup WNS, slow, func         +0.814 ns             +0.589 ns
setup TNS                     0                     0
hold WNS, all corners         +0.045 ns             +0.070 ns
global route overflow         0                     3 gcells, Metal2
router violations             0                     1, then 0 after repair
DRC markers at sign-off       0                     0
static IR drop                0.049%                0.067%
power, sustained workload     257.1 mW              257.3 mW
============================  ====================  ====================

The earlier hub figures count the hub as the whole top flat, and the later
ones the hub's own area from the core's west edge to slice 0, so the two
utilization rows are measured in slightly different ways. The IR drop
rises because the hub's straps now end at two SRAMs fed only from
TopMetal1. Setup is set by the same path as before, from ``bf_first``
through the ingress sample counter.

Flat timing of both levels on the final layout (``make flat-timing``)
passes with setup +0.091 ns (inside slice 3, as before) and hold +0.070
ns, with every loaded driver annotated. The stage check of both final
layouts passes. Only the first arrangement was routed: it met the die
goal and every figure at placement and global route, so no second
arrangement was tried.
