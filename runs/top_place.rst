.. ======================================================================
.. top_place.rst : top-level floorplan and placement runs
.. ======================================================================

=================================
Run record: top floorplan, place
=================================

The top was placed with the real hub RTL (3,162 cells, 969 flops) and the
slice's placed LEF abstract. The slice's timing view in this run was a
stand-in Liberty written from the RTL ports with assumed arcs, so its
figures are estimates of the paths into and out of the slices.

1. A placement by wire length alone, on the same floorplan, missed setup
   by 1.129 ns (TNS -19.86 ns): the framing counter was pulled about 800 um
   north of the ingress logic. Timing-driven global placement put it back,
   and setup became +0.519 ns.
2. The detection buffer, turned 90 degrees on the hub's east side, was
   checked by a trial detailed route: all 318 of its pins that drive or
   take a signal were reached with no router violation within 20 um. The
   hub keeps its 630 um width, and the 865 um fallback is not needed.
3. The outline is 6,485.76 x 1,130.22 um (ratio 5.7), because the slice
   came out 1,450 um wide. The slices sit on the TopMetal1 strap pitch,
   9.12 um apart, with an 18.9 um south channel.

The table gives the placed figures (slow, func, ideal clocks).

==============================  ======================================
figure                          value
==============================  ======================================
setup WNS / TNS                 +0.519 ns / 0 (``bf_first`` to
                                ``u_ingress.framing``)
pclk paths                      +6.50 ns
broadcast to slice 3            arrives at 1.82 ns, +5.69 ns slack
hold (no repair yet)            -0.570 ns, into the detection
                                buffer's ``A_DIN`` pins
trial global route              no overflow
flat utilization                46.8%
==============================  ======================================

Not run: the clock tree, hold repair, routing and the fast corner. The top
is rerun on the slice's own views in ``top_views.rst``.
