.. ======================================================================
.. README.rst : table of layout runs and their records
.. ======================================================================

=========
Run table
=========

Each run that decided something has a record in this folder. Slack is at
the slow corner in ``func`` unless the column says otherwise; a dash is a
figure that the run did not produce.

=======================  ================  ==============  =========  ========  ==============  ==========  ======  ====================  =====================
run                      level             stage reached   WNS (ns)   TNS (ns)  hold WNS (ns)   overflow    DRC     area (um2)            record
=======================  ================  ==============  =========  ========  ==============  ==========  ======  ====================  =====================
slice synthesis K=4      bdu_slice         synthesis       \-         \-        \-              \-          \-      1,101,829 (cells)     k_sizing.rst
slice synthesis K=6      bdu_slice         synthesis       \-         \-        \-              \-          \-      1,112,788 (cells)     k_sizing.rst
slice synthesis K=8      bdu_slice         synthesis       \-         \-        \-              \-          \-      1,123,961 (cells)     k_sizing.rst
slice place, stand-in    bdu_slice         placement       \-         \-        \-              \-          \-      \-                    slice_place.rst
slice place              bdu_slice         placement       +0.12      0         not repaired    432 tracks  \-      606,244 (std cells)   slice_place.rst
top place, by length     bdu               placement       -1.129     -19.86    \-              \-          \-      \-                    top_place.rst
top place                bdu               placement       +0.519     0         -0.570          0           \-      89,793 (std cells)    top_place.rst
top place, own views     bdu               placement       +0.006     0         -0.566          0           \-      91,284 (std cells)    top_place.rst
slice route              bdu_slice         GDS             -1.396     -174.8    +0.040 (fast)   754 tracks  0       1,251,535             slice_route.rst
slice route, new SDC     bdu_slice         GDS             -0.382     -1.275    +0.009 (fast)   \-          0       \-                    slice_route.rst
top route                bdu               GDS             +0.142     0         +0.074 (fast)   0           0       102,597 (std cells)   top_route.rst
slice closure            bdu_slice         sign-off        +0.115     0         +0.090 (fast)   502 tracks  0       667,331 (cells)       slice_signoff.rst
top sign-off             bdu               sign-off        +0.136     0         +0.048 (fast)   0           0       \-                    top_signoff.rst
slice edge halos         bdu_slice         GDS, slack      -0.179     -0.692    +0.076 (fast)   \-          0       \-                    slice_signoff.rst
slice ECO                bdu_slice         GDS, slack      +0.114     0         +0.089 (fast)   \-          0       \-                    slice_eco.rst
slice whole, ECO         bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       slice_signoff.rst
top deck, strip          bdu               DRC only        \-         \-        \-              \-          24,576  \-                    top_signoff.rst
top whole, first         bdu               sign-off PASS   +0.760     0         +0.038 (fast)   \-          0       99,750 (cells)        top_signoff.rst
top whole, final         bdu               sign-off PASS   +0.814     0         +0.045 (fast)   \-          0       100,832 (cells)       top_signoff.rst
top hub, placed          bdu               placement       +0.688     0         -0.602          0           \-      89,316 (hub cells)    top_hub.rst
top hub, layout checks   bdu               sign-off, part  +0.767     0         +0.084 (fast)   0           0       \-                    top_hub.rst
slice density, unfilled  bdu_slice         DRC only        \-         \-        \-              \-          19      \-                    density.rst
top density, unfilled    bdu               DRC only        \-         \-        \-              \-          91      \-                    density.rst
slice, metal fill        bdu_slice         GDS, DRC, LVS   +0.114     0         +0.089 (fast)   \-          1       \-                    density.rst
slice whole, fill        bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       density.rst
top fixed registers      bdu               GDS             +0.611     0         +0.070 (fast)   3 gcells    1 (0)   \-                    top_hub.rst
top whole, hub           bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       top_hub.rst
release, slice           bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       release_run.rst
release, top             bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       release_run.rst
ECO trial, scratch       bdu_eco           routed          \-         \-        \-              \-          0       \-                    eco.rst
ECO                      bdu_eco           GDS             +0.356     0         +0.071 (fast)   \-          0       \-                    eco.rst
ECO, drivers and loads   bdu_eco           GDS             +0.408     0         +0.071 (fast)   \-          0       \-                    eco.rst
ECO, layout checks       bdu_eco           sign-off, part  +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       eco.rst
ECO whole                bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       eco.rst
release 1.1, slice       bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       release_run_1.1.rst
release 1.1, 1.0 top     bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       release_run_1.1.rst
release 1.1, ECO         bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       release_run_1.1.rst
spares 1, free routing   bdu_slice_spares  routed          \-         \-        \-              \-          0       \-                    spares.rst
spares 1, free routing   bdu_spares        routed          \-         \-        \-              \-          0       \-                    spares.rst
spares 2, held wiring    bdu_slice_spares  GDS, frozen     \-         \-        \-              \-          0       \-                    spares.rst
spares 2, held wiring    bdu_spares        GDS, frozen     \-         \-        \-              \-          0       \-                    spares.rst
spares 3, shut pins      bdu_slice_spares  GDS, frozen     +0.101     0         +0.089 (fast)   \-          0       \-                    spares.rst
spares 3, shut pins      bdu_spares        GDS, frozen     +0.355     0         +0.071 (fast)   \-          0       \-                    spares.rst
spares 4, hub cover      bdu_spares        GDS, frozen     +0.355     0         +0.073 (fast)   \-          0       \-                    spares.rst
spares whole             bdu_slice_spares  sign-off PASS   +0.102     0         +0.089 (fast)   \-          0       674,374 (cells)       spares.rst
spares whole             bdu_spares        sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       spares.rst
release 1.2, slice       bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       release_run_1.2.rst
release 1.2, 1.2 slice   bdu_slice_spares  sign-off PASS   +0.102     0         +0.089 (fast)   \-          0       674,374 (cells)       release_run_1.2.rst
release 1.2, 1.0 top     bdu               sign-off PASS   +0.590     0         +0.070 (fast)   \-          0       102,078 (cells)       release_run_1.2.rst
release 1.2, ECO         bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       release_run_1.2.rst
release 1.2, 1.2 top     bdu_spares        sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       release_run_1.2.rst
metal fix 2, 6 spares    bdu_metal_eco     sign-off FAIL   +0.355     0         +0.073 (fast)   2 gcells    0       \-                    metal_eco.rst
metal fix 3, 8 spares    bdu_metal_eco     GDS, frozen     +0.355     0         +0.073 (fast)   2 gcells    0       \-                    metal_eco.rst
metal fix whole          bdu_metal_eco     sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       metal_eco.rst
release 1.3, slice       bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       release_run_1.3.rst
release 1.3, 1.2 slice   bdu_slice_spares  sign-off PASS   +0.102     0         +0.089 (fast)   \-          0       674,374 (cells)       release_run_1.3.rst
release 1.3, 1.0 top     bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       release_run_1.3.rst
release 1.3, ECO         bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       release_run_1.3.rst
release 1.3, 1.2 top     bdu_spares        sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       release_run_1.3.rst
release 1.3, 1.3 top     bdu_metal_eco     sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       release_run_1.3.rst
grade 1, 1.3 settings    bdu_slice_fast    GDS             -0.119     -1.609    +0.041 (fast)   \-          0       \-                    fast_grade.rst
grade 1, 1.3 settings    bdu_fast          GDS             +0.133     0         +0.054 (fast)   \-          0       \-                    fast_grade.rst
grade 2, feed held       bdu_slice_fast    GDS             -0.134     -3.218    +0.067 (fast)   \-          0       \-                    fast_grade.rst
grade 5, fill, spares    bdu_slice_fast    GDS             +0.024     0         +0.082 (fast)   \-          0       \-                    fast_grade.rst
grade 8, budgets         bdu_slice_fast    sign-off FAIL   +0.051     0         +0.086 (fast)   \-          LVS 1   \-                    fast_grade.rst
grade 9, fill holes      bdu_slice_fast    sign-off OPEN   +0.149     0         +0.086 (fast)   \-          0       698,724 (cells)       fast_grade.rst
grade 9, fill holes      bdu_fast          sign-off OPEN   +0.215     0         +0.084 (fast)   \-          0       103,420 (cells)       fast_grade.rst
release 1.4, slice       bdu_slice_fast    sign-off OPEN   +0.149     0         +0.086 (fast)   \-          0       698,724 (cells)       release_run_1.4.rst
release 1.4, top         bdu_fast          sign-off OPEN   +0.215     0         +0.084 (fast)   \-          0       103,420 (cells)       release_run_1.4.rst
1.4 sign-off, slice      bdu_slice_fast    sign-off PASS   +0.145     0         +0.086 (fast)   \-          0       698,940 (cells)       release_run_1.4.rst
1.4 sign-off, top        bdu_fast          sign-off PASS   +0.215     0         +0.084 (fast)   \-          0       103,611 (cells)       release_run_1.4.rst
1.4 sign-off, slice      bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       release_run_1.4.rst
1.4 sign-off, 1.2 slice  bdu_slice_spares  sign-off PASS   +0.102     0         +0.089 (fast)   \-          0       674,374 (cells)       release_run_1.4.rst
1.4 sign-off, 1.0 top    bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       release_run_1.4.rst
1.4 sign-off, ECO        bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       release_run_1.4.rst
1.4 sign-off, 1.2 top    bdu_spares        sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       release_run_1.4.rst
1.4 sign-off, 1.3 top    bdu_metal_eco     sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       release_run_1.4.rst
end delay, slice         bdu_slice         sign-off PASS   +0.114     0         +0.089 (fast)   \-          0       663,363 (cells)       end_delay.rst
end delay, 1.2 slice     bdu_slice_spares  sign-off PASS   +0.102     0         +0.089 (fast)   \-          0       674,374 (cells)       end_delay.rst
end delay, 1.0 top       bdu               sign-off PASS   +0.589     0         +0.070 (fast)   \-          0       102,078 (cells)       end_delay.rst
end delay, ECO           bdu_eco           sign-off PASS   +0.358     0         +0.071 (fast)   \-          0       102,096 (cells)       end_delay.rst
end delay, 1.2 top       bdu_spares        sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       end_delay.rst
end delay, 1.3 top       bdu_metal_eco     sign-off PASS   +0.357     0         +0.072 (fast)   \-          0       104,339 (cells)       end_delay.rst
end delay, grade slice   bdu_slice_fast    sign-off PASS   +0.145     0         +0.086 (fast)   \-          0       698,940 (cells)       end_delay.rst
end delay, grade top     bdu_fast          sign-off PASS   +0.215     0         +0.084 (fast)   \-          0       103,611 (cells)       end_delay.rst
lost ping, slice         bdu_slice         sign-off PASS   +0.088     0         +0.074 (fast)   \-          0       668,949 (cells)       lost_ping.rst
lost ping, 1.2 slice     bdu_slice_spares  sign-off PASS   +0.083     0         +0.076 (fast)   \-          0       679,961 (cells)       lost_ping.rst
lost ping, 1.0 top       bdu               sign-off FAIL   +0.504     0         +0.072 (fast)   \-          0       102,708 (cells)       lost_ping.rst
lost ping, ECO           bdu_eco           sign-off FAIL   +0.295     0         +0.072 (fast)   \-          0       102,733 (cells)       lost_ping.rst
lost ping, 1.2 top       bdu_spares        sign-off OPEN   +0.291     0         +0.072 (fast)   \-          0       104,976 (cells)       lost_ping.rst
lost ping, 1.3 top       bdu_metal_eco     sign-off OPEN   +0.288     0         +0.072 (fast)   \-          0       104,976 (cells)       lost_ping.rst
lost ping, grade slice   bdu_slice_fast    sign-off PASS   +0.100     0         +0.081 (fast)   \-          0       708,904 (cells)       lost_ping.rst
lost ping 2, slice       bdu_slice         sign-off PASS   +0.027     0         +0.075 (fast)   \-          0       672,763 (cells)       lost_ping.rst
lost ping 2, 1.2 slice   bdu_slice_spares  sign-off PASS   +0.030     0         +0.075 (fast)   \-          0       683,775 (cells)       lost_ping.rst
lost ping 2, 1.0 top     bdu               sign-off PASS   +0.600     0         +0.080 (fast)   \-          0       101,164 (cells)       lost_ping.rst
lost ping 2, ECO         bdu_eco           sign-off PASS   +0.350     0         +0.079 (fast)   \-          0       101,195 (cells)       lost_ping.rst
lost ping 2, 1.2 top     bdu_spares        sign-off FAIL   +0.357     0         +0.080 (fast)   \-          0       103,437 (cells)       lost_ping.rst
lost ping 2, 1.3 top     bdu_metal_eco     sign-off PASS   +0.352     0         +0.079 (fast)   \-          0       103,437 (cells)       lost_ping.rst
lost ping 2, gr. slice   bdu_slice_fast    sign-off PASS   +0.055     0         +0.081 (fast)   \-          0       697,287 (cells)       lost_ping.rst
lost ping 2, gr. top     bdu_fast          sign-off PASS   +0.128     0         +0.080 (fast)   \-          0       105,507 (cells)       lost_ping.rst
owed calib, 1.0 first    bdu               sign-off FAIL   +0.195     0         +0.065 (fast)   \-          0       121,626 (cells)       owed_calib.rst
owed calib, slice        bdu_slice         sign-off PASS   +0.027     0         +0.075 (fast)   \-          0       672,763 (cells)       owed_calib.rst
owed calib, 1.2 slice    bdu_slice_spares  sign-off PASS   +0.030     0         +0.075 (fast)   \-          0       683,775 (cells)       owed_calib.rst
owed calib, 1.0 top      bdu               sign-off PASS   +0.195     0         +0.065 (fast)   \-          0       121,626 (cells)       owed_calib.rst
owed calib, ECO          bdu_eco           sign-off PASS   +0.195     0         +0.065 (fast)   \-          0       121,688 (cells)       owed_calib.rst
owed calib, 1.2 top      bdu_spares        sign-off PASS   +0.194     0         +0.065 (fast)   \-          0       123,931 (cells)       owed_calib.rst
owed calib, 1.3 top      bdu_metal_eco     sign-off PASS   +0.194     0         +0.065 (fast)   \-          0       123,931 (cells)       owed_calib.rst
owed calib, gr. slice    bdu_slice_fast    sign-off PASS   +0.055     0         +0.081 (fast)   \-          0       697,287 (cells)       owed_calib.rst
owed calib, gr. top      bdu_fast          sign-off PASS   +0.168     0         +0.091 (fast)   \-          0       125,281 (cells)       owed_calib.rst
=======================  ================  ==============  =========  ========  ==============  ==========  ======  ====================  =====================

The overflow of the slice's placed run is from a trial global route (417
gcell edges over the adjusted capacity). The top's placed runs use the
slice's placed LEF abstract and a stand-in timing view, so their paths
into and out of the slices are estimates.

The slice's first routed run failed only its port-to-port paths, on a
constraint that was then corrected (``slice_route.rst``). The sign-off rows
are the sign-off command's own figures on extracted parasitics; the other
rows are the flow's. The last slice row is the layout of the last commit,
after the macros' edge halos moved its placement, and the next row the
same layout after the routed ECO (sign-off slack and electrical checks
only, both rows). The top's run
with placed slice views is the first row of ``top_place.rst``; the second
used the slice's own views.

The metal fix's rows are the release 1.3 top. The fix's second form was
stopped by the electrical check of its first whole run (a port on logic
without a buffer, a net over the fanout limit); its overflow column is
the incremental global route of the touched nets, whose detailed route
was clean.

The top's deck-only row read the slices flat before the slice had a
passing run; its markers are the kit SRAMs' off-grid Metal1 pins inside
the slices, and its extra rules were stopped for memory. The two whole
runs of the top took the slice as a black box on the strength of its
passing run. The final top differs from the first by the extra hold that
repair gives the core-clock outputs for flat timing.

The hub redesign's rows (``top_hub.rst``) are the narrowed hub at
placement, the sign-off command's layout and timing checks of its first
routed layout, and, after the hub register change, the routed layout
(its DRC column gives the router's violations before and after the route
repair stage) and its whole run. The density rows are the kit's density
rules before and after metal fill (``density.rst``), and the slice's whole
run on its filled GDS is the basis of the top's last whole run. The
release rows are ``make signoff`` from a clean clone of the release
commit (``release_run.rst`` for release 1.0, ``release_run_1.1.rst`` for
release 1.1, ``release_run_1.2.rst`` for release 1.2, whose release 1.0
top's run was repeated alone after it ran out of memory). The rows
``1.4 sign-off`` are ``make signoff-fast`` and ``make signoff`` from clean
clones after release 1.4's fixes of the bench and the fill
(``release_run_1.4.rst``). The rows ``end delay`` are the same two runs
from clean clones of the RTL with the end-of-ping delay derived from K
(``end_delay.rst``). The rows ``lost ping`` are the whole runs of the
layouts of the lost-ping mend on the working build, each with
``--record`` (``lost_ping.rst``); a top's verdict other than PASS comes
from the items that the open items list. The rows ``lost ping 2`` are the
whole runs of the second layouts of that mend, with the slices' port
buffers at their pins, on the working build with ``--record``
(``lost_ping.rst``). The rows ``owed calib`` are the whole runs of the
layouts with the hub's calibration history, on the working build with
``--record`` (``owed_calib.rst``); the first run of the 1.0 top failed
only its levels check, before the slices were run again.

The ECO rows are release 1.1 (``eco.rst``): one trial of the ECO script
in a scratch folder before the ECO's goals were written, the ECO as kept,
a second placement rule that rerouted 22 nets against the goal of 20 and
was not kept, the sign-off command's layout, logic and timing checks of
the ECO as kept, and its whole run. The ECO's DRC column gives the router's violations
after its repair passes (14 after the first pass).

The spare rows are release 1.2 (``spares.rst``): the four forms of the
spare stage, whose rerouted nets the record gives, and the whole run of
each level. The slack of forms 3 and 4 is the flow's own timing of the
final layout; that of the whole runs is the sign-off command's.

The pictures are ``bdu_slice_placed.png`` (slice, placed),
``bdu_placed.png`` (top, placed), ``bdu_placed_hub.png`` (hub),
``bdu_slice_final.png`` and ``bdu_final.png`` (routed), ``bdu_final_hub.png``
(the routed hub), ``bdu_strip.png`` (the whole strip from the merged
GDS, made by ``make strip-picture``), and ``bdu_eco_hub.png`` and
``bdu_eco_patch.png`` (the ECO'd hub and a window round the patch, each
new cell ringed, made by ``make eco-pictures``), and
``bdu_slice_spares.png`` and ``bdu_spares_hub.png`` (the release 1.2 slice
and hub, each spare cluster ringed, made by ``make spare-pictures``).

The grade rows are release 1.4 (``fast_grade.rst``). Its pictures are
``bdu_slice_fast.png`` (the grade's final slice with its spares),
``bdu_fast.png`` and ``bdu_fast_hub.png`` (the grade's final top and
hub).
