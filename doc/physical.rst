.. ======================================================================
.. physical.rst : slice floorplan, pins, grid, budgets, clock tree and routing
.. ======================================================================

==========================================
Spirula-BDU physical design: the slice
==========================================

1 Slice floorplan
=================

The slice ``bdu_slice`` is hardened once and placed four times at the top
level. Its six SRAMs form one column on the east side and its logic a
column on the west side. The macros are stacked in pairs with their pin
edges facing a logic band between them, so every SRAM pin faces logic.
All coordinates in this document are in micrometres from the slice's
lower-left corner.

1.1 Area from synthesis
-----------------------

The sizes are derived from the synthesized slice RTL. The following table
gives the figures that set the outline.

============================================  ==============
quantity                                      value
============================================  ==============
standard cells after synthesis                37,558
of which buffers left for placement           599
flops (all with asynchronous reset)           4,366
clock gates (``sg13g2_slgcp_1``)              47
standard-cell area after synthesis            536,417 um2
standard-cell area with scan flops and ties   606,244 um2
SRAM area (six macros)                        587,544 um2
============================================  ==============

Scan flops add 14.5 um2 to each register (``sg13g2_sdfrbpq_1`` against
``sg13g2_dfrbpq_1``), and the SRAMs' tied inputs need 1,279 tie cells.

1.2 Outline
-----------

The height is set by the SRAM stack and by the top level, whose strip is
about 1,130 um high including a south channel of up to 20 um. The core
holds 290 rows of 3.78 um. The width is set by the free row area that the
standard cells need at a starting density of about 0.64, which leaves room
up to the placement density of 0.68 and for the clock tree, timing repair
and hold buffers after it.

The following table gives the outline and its derivation.

==============================  ====================  ==================================================
item                            value                 derivation
==============================  ====================  ==================================================
core height                     1,096.20              290 rows of 3.78
die height                      1,103.76              core plus one row below and above
macro column width              784.48                width of every slice SRAM
band height (each of three)     113.23                (1,096.20 - 748.96 macros - 2 x 3.78 gaps) / 3
free row area needed            about 947,000 um2     606,244 um2 / 0.64
free row area in the bands      about 226,000 um2     three bands less pin-edge halos
logic column width              659.44                remaining area over the core height
die width                       1,450.08              logic column, macro column, halos and margins
free row area, as placed        948,669 um2           reported by global placement
core area                       1,585,368 um2         1,446.24 x 1,096.20
==============================  ====================  ==================================================

The die is 1,450.08 x 1,103.76 (1.60 mm2). The core lies 1.92 inside
the west and east edges and 3.78 inside the south and north edges. At the
top level the slices are placed on a pitch of 1,459.20, which is 40 power
strap pitches, so the gap between neighbours is 9.12.

The slice is larger than the early plan of about 1,250 x 1,100 because
the RTL came out at 37,558 cells against an estimate of 28,000.

1.3 SRAM column
---------------

Each macro lies flush with the core's east edge at x = 663.36, on the
site grid. Macros are found by master name and instance pattern, and
their heights are rounded down to the 0.42 track grid, without which the
grid's Metal4 to Metal5 vias fail their checks. The following table gives
the stack from south to north.

====================================  ================================  ======  ========  ========
instance pattern                      master                            orient  y low     y high
====================================  ================================  ======  ========  ========
``u_window.u_bank0.*``                RM_IHPSG13_1P_512x64_c2_bm_bist   MX      3.78      195.12
band 1                                                                          195.12    308.28
``u_window.u_bank1.*``                RM_IHPSG13_1P_512x64_c2_bm_bist   R0      308.28    499.62
``u_sums.u_bank0.*``                  RM_IHPSG13_1P_256x64_c2_bm_bist   MX      503.16    621.94
band 2                                                                          621.94    735.42
``u_sums.u_bank1.*``                  RM_IHPSG13_1P_256x64_c2_bm_bist   R0      735.42    854.20
``u_power.u_mem.*``                   RM_IHPSG13_1P_64x64_c2_bm_bist    MX      857.64    922.00
band 3                                                                          922.00    1,035.30
``u_detect.u_mem.*``                  RM_IHPSG13_1P_64x64_c2_bm_bist    R0      1,035.30  1,099.66
====================================  ================================  ======  ========  ========

Band 1 holds the input register, the window registers and the lanes,
band 2 the sum read-modify-write, and band 3 the power unit, the detector
state logic and the result chain stage. Rows stop 2 um from every macro
edge, and a placement blockage keeps cells 6 um clear of each pin edge so
that the router reaches the Metal2 pins. The soft blockages that the
macro placer puts over the bands are removed, since the bands are meant
for logic.

The 512x64 banks give their data 6.4 ns after the clock at the slow
corner (6.8 ns with the late derate), so the window output registers
must stand next to the bank pins in band 1. The 256x64 and 64x64 macros
take 5.2 ns.

2 Pin plan
==========

Pins sit at the heights of the bands that use them. Every east pin has
the same height and layer as its west twin, so that neighbouring slices
join straight across the gap. Horizontal pins use Metal3 and Metal5 on
the 0.42 track grid, two tracks apart on each layer, spread over the
middle three quarters of their band. The following table gives the pin
groups.

==========================  ====  ===================  ==============  ==========================
group                       edge  y (or x)             layers          twin
==========================  ====  ===================  ==============  ==========================
``bc_in_valid``             W     209.58 - 211.26      Metal3, Metal5  ``bc_out_valid`` (E)
``bc_in_pair``              W     212.10 - 251.58      Metal3, Metal5  ``bc_out_pair`` (E)
``bc_in_beam``              W     252.42 - 255.78      Metal3, Metal5  ``bc_out_beam`` (E)
``bc_in_sample``            W     255.78 - 265.86      Metal3, Metal5  ``bc_out_sample`` (E)
``bc_in_first, _end``       W     265.86, 266.70       Metal5          ``bc_out_*`` (E)
``bc_in_monitor, _permit``  W     267.54, 268.38       Metal3          ``bc_out_*`` (E)
``cfg_in_gate_start``       W     268.38 - 278.46      Metal3, Metal5  ``cfg_out_gate_start`` (E)
``cfg_in_gate_end``         W     278.46 - 288.54      Metal3, Metal5  ``cfg_out_gate_end`` (E)
``cfg_in_threshold``        W     288.54 - 293.58      Metal3, Metal5  ``cfg_out_threshold`` (E)
``scan_in``                 W     636.30 - 711.06      Metal3, Metal5  ``scan_out`` (E)
``res_out_valid``           W     936.18               Metal3          ``res_in_valid`` (E)
``res_out_ready``           W     937.02               Metal3          ``res_in_ready`` (E)
``res_out_data``            W     937.86 - 1,007.58    Metal3, Metal5  ``res_in_data`` (E)
``res_out_kind``            W     1,008.42             Metal3          ``res_in_kind`` (E)
``res_out_beam``            W     1,009.26 - 1,015.14  Metal3, Metal5  ``res_in_beam`` (E)
``res_out_lag``             W     1,015.98 - 1,018.50  Metal3, Metal5  ``res_in_lag`` (E)
``res_out_pos``             W     1,019.34 - 1,020.18  Metal3, Metal5  ``res_in_pos`` (E)
``clk``                     S     x = 655.20           Metal4
``rst_n``                   S     x = 615.36           Metal4
``scan_en``                 S     x = 575.04           Metal4
``test_mode``               S     x = 535.20           Metal4
==========================  ====  ===================  ==============  ==========================

Within a group the bits rise with their index. The south pins stand where
the logic column meets the SRAM column, closest to both, and take the
clock trunk and the test controls from the top level's south channel.
The exact place of every pin is in the slice's LEF abstract.

3 Power grid
============

The grid has Metal1 rails along the rows, TopMetal1 straps across the
whole height and, over each SRAM, Metal5 straps that cross the macro's
Metal4 supply stripes. ``VDD!`` and ``VDDARRAY!`` of the SRAMs join
``VDD``, and ``VSS!`` joins ``VSS``. The following table gives the layers.

=========  ==========  =====  =====  ===================================  ================================
layer      direction   width  pitch  place                                connects to
=========  ==========  =====  =====  ===================================  ================================
Metal1     horizontal  0.44   3.78   cell rows (rails)                    TopMetal1 by via stacks
Metal5     horizontal  1.60   12.00  over each SRAM, VDD and VSS 6 apart  SRAM Metal4 stripes, TopMetal1
TopMetal1  vertical    2.20   36.48  whole die height, slice pins         Metal1, Metal5; TopMetal2 at top
=========  ==========  =====  =====  ===================================  ================================

The TopMetal1 straps are the slice's supply pins. ``VSS`` straps are
centred at x = 3.92 + 36.48 k and ``VDD`` straps at x = 22.16 + 36.48 k
(k = 0 to 39), all on TopMetal1 tracks. The pitch of 36.48 is 16 tracks
of 2.28 and 76 sites of 0.48, and 40 pitches make the slice pitch at the
top, so the top level's straps continue through every slice. The chip
feeds the straps from its TopMetal2.

The strap pitch and the first strap at the west edge come from the drop
on the rails. With twice the pitch and the first strap 18 um from the
west edge, the west rows dropped 3.9% at placement. The Metal5 pitch of
12 is below the 18.9 um of the shortest ``VDDARRAY!`` stripe (64x64
macro), so every stripe meets a strap of its net. The logic column has
no Metal5 straps, since Metal5 runs parallel to the rails and would not
join them.

The drop budget is 1.5% per rail at each level.

4 Timing budgets
================

The port budgets count from the mean clock arrival at the slice's
registers. One set of budgets serves all four slices, so it is derived
for the worst position, slice 3, at the far end of the broadcast.

4.1 Broadcast and configuration
-------------------------------

The broadcast and the configuration leave a hub register, pass through
the feed-throughs of slices 0 to 2 and are captured by the input register
of the addressed slice in the same cycle. Long wires are repeated at
about 0.3 ns/mm at the slow corner. The following table gives the
derivation.

==============================================  ========  ===========================================
step                                            ns        basis
==============================================  ========  ===========================================
hub register to slice 0's west edge             0.80      clock to output, port buffer, up to 0.6 mm
feed-through of one slice (arc)                 1.00      1.45 mm of repeated wire and port buffers
gap between slices                              0.05      9.12 um
arrival at slice 3's west edge                  4.00      0.80 + 3 x (1.00 + 0.05), rounded up
setup uncertainty                               0.24
left in slice 3 up to its input register        3.76      8.00 - 0.24 - 4.00
left after slice 3's east edge                  2.76      8.00 - 0.24 - 4.00 - 1.00
==============================================  ========  ===========================================

4.2 Result chain
----------------

Each slice has one register stage in the result chain, and the ready
signal is registered in each stage too, so every link runs from a
register in one slice to a register in its west neighbour. The launching
slice has 3.56 ns from the clock to its west pin. The capturing slice
gets the records at its east pin 0.05 ns later at most, with 0.09 ns
kept as margin, and has 4.06 ns from there to its register, enough to
cross the SRAM column.

A link is one net from the launching slice's output buffer to the
capturing slice's input buffer, across the gap. The driver's 300 fF of
Liberty limit covers the wire inside both slices as well as the gap, so
the buffer that port buffering gives each port is set at its pin once
global placement has run (``flow/bdu_slice/port_buffers.tcl``), and
repair buffers the wire from there to the logic inside the slice. The
scan ports, which chain the slices the same way, are treated alike. In
the layouts before this rule the placer had put the buffers by their
logic: a result output's buffer stood up to 620 um from its pin (0.115 pF
in the slice's view), an input's up to 870 um (0.188 pF), and the link of
``res_out_data[22]`` carried 304.8 fF at the top. In the slice laid out
by commit ``2ddc398`` the farthest result port buffer stands 35 um from
its pin, and the largest result input capacitance in the slow view is
8.9 fF.

4.3 Constraint values
---------------------

The following table gives the slice's port budgets as written in its
constraints (functional mode, clock ``clk`` at 8.0 ns).

========================================================  ============  ========  ========
ports                                                     constraint    max (ns)  min (ns)
========================================================  ============  ========  ========
``bc_in_*``, ``cfg_in_*``                                 input delay   4.00      0.00
``bc_out_*``, ``cfg_out_*``                               output delay  2.70      0.00
``res_in_*``, ``res_out_ready``                           input delay   3.70      0.00
``res_out_*``, ``res_in_ready``                           output delay  4.20      0.00
``scan_in``, ``scan_en``, ``test_mode``                   input delay   1.60      0.00
``scan_out``                                              output delay  1.60      0.00
``rst_n``                                                 max delay     4.00
========================================================  ============  ========  ========

The feed-through is timed as a single-cycle path between its two port
budgets, which leave it 1.06 ns (8.00 - 4.00 - 2.70 - 0.24). A max delay
between the ports was tried first and dropped, because after the clock
tree the input delay counts from the clock arrival at the registers while
a max delay adds no latency to the required time. ``rst_n`` is
asynchronous to ``clk``. It reaches only the slice's two-stage reset
synchronizer in functional mode and has no hold check.

In shift mode the slice's ``clk`` port carries ``scan_clk`` at 40 ns.
Every port then has a budget of a fifth of the period, 8.0 ns, on either
side, against which the chains from neighbour to neighbour are timed.
Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF in both
modes.

5 Scan
======

Every register is a scan flop. The flops are swapped for their scan
twins after the floorplan and before the power grid, keeping their names.
After a first global placement the flops are stitched into eight chains
by location. Each chain takes a horizontal stripe with an equal share of
the flops, from south to north, and snakes through rows of 15 um inside
it. Chain k runs from ``scan_in[k]`` on the west edge to ``scan_out[k]``
on the east edge, so that at the top level chain k of every slice joins
that of its east neighbour.

No chain ends on the first stage of a synchronizer. The slice has one
clock tree, whose gated branches share its root, so its chains need no
lockup latch. ``scan_en`` has an input buffer at its port and a buffer
tree below it, and ``test_mode`` has an input buffer too.

6 Clock tree and routing
========================

The slice is taken from its placed database through the clock tree,
timing and hold repair, global routing with antenna repair, detailed
routing, fill cells and GDS. Each stage saves its database and is redone
only when the content of its inputs changes. All figures in this section
come from one run of the flow from the RTL to GDS (``make final-slice``),
at a fixed count of six threads in every stage, and from the sign-off
command's timing, electrical and clock checks on that layout. The
comparison of SRAM clock leads in 6.1 was made on a trial tree of an
earlier placed database, and the comparison of feed-through chains in 6.3
on an earlier layout.

6.1 Clock tree
--------------

The tree has one root at the ``clk`` pin and reaches 4,438 scan flops and
the six SRAMs. The 48 clock gates (``sg13g2_slgcp_1``) keep their test
enable on ``scan_en`` and drive branches of their own, which the tree
builder balances against the free branches. Each leaf buffer drives at
most 8 pins, which is the Liberty fanout limit of the kit. The root's
buffer distance is 160 um, but across the SRAM column, where no rows
are free, the cells of the tree stand up to 407 um apart.

The SRAM clock pins hang on earlier branches than the registers. This
lead gives the window banks' read (6.4 to 6.7 ns of the period at the
slow corner) that much more time and the SRAM inputs that much more hold,
at the cost of setup time at the SRAM inputs. The lead is held in a
window of 0.50 to 0.90 ns at the slow corner. After the tree, an SRAM
that is too early gets buffers ahead of its clock pin and one that is too
late moves up one level of the tree, and the stage fails if any SRAM
stays outside the window. The window was set from the paths after a
trial tree. At a lead of about 0.3 ns the repair needed 404 hold endpoints
mended with 390 delay cells and left the window banks' read 0.70 ns of
slack, while the leads that the tree builder gave (0.53 to 0.89 ns)
needed 100 endpoints mended with 107 cells and left 1.08 ns. The input
setup of the 64x64 macros, whose control pins keep 1.12 ns, bounds the
lead from above.

The following table gives the clock figures of the final layout, with
the lead counted from the registers' mean arrival.

=========================================  ===========  ===========
quantity                                   slow (ns)    fast (ns)
=========================================  ===========  ===========
register mean latency                      1.537        0.657
register latency spread                    0.209        0.083
lead of ``u_window.u_bank0`` (512x64)      0.831        0.356
lead of ``u_window.u_bank1`` (512x64)      0.831        0.356
lead of ``u_sums.u_bank0`` (256x64)        0.827        0.356
lead of ``u_sums.u_bank1`` (256x64)        0.826        0.354
lead of ``u_power.u_mem`` (64x64)          0.684        0.292
lead of ``u_detect.u_mem`` (64x64)         0.837        0.363
=========================================  ===========  ===========

The tree builder placed 1,035 buffers and inverters in up to 13 levels,
with a largest slew of 100 ps at a register clock pin. At sign-off the
clock pins' slew at the typical corner is at most 113 ps, and the
registers on port paths lie within 0.11 ns of the mean arrival in both
modes.

``scan_en`` has an input buffer at its port and a tree of 980 buffers in
14 levels below it, with a fanout of at most 8, to 4,487 scan enable and
clock gate test enable pins. Timed with its case analysis lifted and its
port budget of 1.6 ns, it reaches the last of these pins 6.78 ns after
the clock edge at the slow corner, 1.43 ns ahead of the setup time.

6.2 Constraints and repair
--------------------------

Once the tree is built, the functional constraints are read again with
the tree marked as built, so that the port budgets count from the mean
clock arrival at the registers. ``scan_en`` is then left free, so that
its tree, the test enables of the clock gates and the scan paths are
timed and get hold repair in the same pass as the functional paths.
``test_mode`` stays at 0, because if freed it would put the reset bypass
under the functional reset bound of 4 ns, a path that neither mode times.
The hold exception on ``rst_n`` is lifted for the repair, because shift
mode times the removal of ``rst_n`` at the synchronizer's own two flops,
which met it by only 0.023 ns at sign-off before. In the final layout
that removal check is met by 1.196 ns at the slow corner and 0.422 ns at
the fast corner.

Setup is repaired at the slow corner, and hold at the slow and the fast
corner with a margin of 0.1 ns, after the tree and again on the global
routes. The margins of the repairs come from comparing the global-route
estimate of an earlier layout with the sign-off extraction of the same
layout at the slow corner. On the worst register paths sign-off read
0.34 to 0.64 ns less slack than the global route (``u_lanes.prod_ac[28]``,
+0.393 ns against +0.050 ns). On nets over 100 fF it read a median of 1.3
to 1.4 times the load, and up to 1.8 times. The repairs therefore aim at
0.4 ns of setup slack and keep 30% under the Liberty limits of
capacitance and slew. A load margin of 45% was tried in the design repair
ahead of the timing repair, and the worst register path then missed
setup by 0.151 ns at sign-off, against 0.115 ns of slack with 30%.

Two more steps follow the timing repair on the global routes. SRAM
inputs whose driver stands across a macro get a buffer beside the pin,
outside the pin-edge blockage (27 inputs of ``u_power.u_mem``, driven
from band 2). Their wires run over the SRAM column, where no buffer can
stand, and their slew missed the pins' limit of 0.595 ns however strong
the driver. The design repair then runs once more on the final routes,
because the timing repair had left a flop output at 320 fF against its
limit of 300 fF.

The following table gives the cells that the repairs added in the runs of
the final layout's stages (the logs of the clock tree, global route, route
and ECO stages).

=================================================  ======
cells                                              count
=================================================  ======
hold cells after the tree                          47
hold cells on the global routes                    31
buffers inserted by setup repair after the tree    721
buffers inserted by design repair, global routes   313
buffers inserted by setup repair, global routes    1,160
buffers at SRAM inputs driven across a macro       27
diodes at the slice inputs                         224
diodes of antenna repair                           4
buffers and hold cells of the routed ECO           4
fill cells (``sg13g2_fill_1`` to ``_8``)           35,818
=================================================  ======

Repair also removes buffers of earlier steps, so the counts above do not
add up to the number of buffers in the layout.

6.3 Routed ECO
--------------

The routed slice is extracted in OpenRCX with the kit's pattern rules,
and its wire capacitance is scaled by 1.12 at the slow corner and by 0.88
at the fast one, as at sign-off. The router's own extraction read up to
10% less load on long nets, and on the layout with edge halos that hid a
setup miss of 0.18 ns. On that extraction an ECO stage repairs the
capacitance and slew limits with a margin of 10%, setup with 0.1 ns in
hand and hold with 0.03 ns, then routes the changed nets and refills the
rows. The final stage, the slice's timing views and the flat timing check
read the same per-corner extraction. The run is recorded in the run
record of the slice ECO.

The flow times no clock slew at the typical corner, where sign-off holds
a register's clock pin to 150 ps. Before its repairs the ECO therefore
gives every register clock pin over 0.25 ns of slew at the slow corner a
buffer of its own leaf, placed at the pins' centre. In the layout of the
lost-ping mend one leaf reached three registers 230 um from its driver
at 305 ps at the typical corner (0.39 ns slow), where every other
register read at most 0.21 ns slow, and the ECO split that leaf alone.

6.4 Feed-through chains
-----------------------

Every broadcast and configuration bit that passes through the slice
(133 bits, ``bc_in_*`` and ``cfg_in_*`` to ``bc_out_*`` and ``cfg_out_*``)
is built as a chain along its pin row in band 1, once global placement
has placed the rest. The chain is an input buffer at the west edge, one
repeater in the middle of the slice and an output buffer at the east
edge, so each driver has about 720 um of wire. The bit's own loads in the
slice hang on a tap buffer that stands on the chain's row at the loads'
mean x and joins the link that passes there. The chain's cells and its
links are held against repair, and the clock tree and global route
stages fail if a chain has lost or gained a cell or a load.

The earlier layouts left the port buffers where timing-driven placement
had put them, near the middle of the slice. An output buffer
(``sg13g2_buf_1``) then drove 0.114 pF to the east pin with a 0.72 ns
slew, and the feed-through missed setup by 0.163 ns. Hold repair had also
turned input buffers into delay cells (``sg13g2_dlygate4sd2_1``, 0.46 ns
at the slow corner) on bits whose hold the port buffers already met at
sign-off. The flow's timer charges a port-to-port hold check with the
spread between the early and the late clock arrival at the reference
register (0.08 ns at the fast corner), which sign-off does not, and the
repair kept a further 0.1 ns in hand. The chain's own delay now meets
both with room, so no cell is added to it.

The cells and the repeater count were chosen by timing one bit on the
earlier layout with placement estimates at the slow corner, each
arrangement placed along the pin row. The following table gives the arc
from the input pin to the output pin, against the 1.06 ns that the port
budgets leave (section 4.3).

======================================  =========
input buffer, repeaters, output buffer  arc (ns)
======================================  =========
``buf_8``, none, ``buf_4``              0.88
``buf_8``, 1 x ``buf_8``, ``buf_4``     0.86
``buf_8``, 1 x ``buf_16``, ``buf_4``    0.83
``buf_8``, 2 x ``buf_8``, ``buf_4``     0.96
``buf_16``, 2 x ``buf_16``, ``buf_4``   0.88
``buf_8``, 3 x ``buf_8``, ``buf_4``     1.04
``buf_8``, 3 x ``buf_4``, ``buf_4``     1.33
======================================  =========

A first placement of the chains put the tap buffers at the west edge.
That doubled the wires along band 1, and the global route ended with
1,331 gcell edges over the adjusted capacity, against 412 with the taps
at their loads. The final layout meets the feed-through's setup by
0.183 ns at the slow corner and its hold by 0.197 ns at the fast corner
at sign-off.

6.5 Routing
-----------

Signals are routed on Metal2 to TopMetal1, with Metal1 used only to
reach cell pins. Nothing is routed on TopMetal2, which belongs to the
chip. The tracks and the global-route adjustments are those of the
floorplan (0.65 on Metal2, 0.50 on Metal3 and 0.15 above). Every input
of the slice has a diode beside the first cell it drives, since an
abstract of the slice may carry no antenna area for its input pins.
Antennas are repaired on the global routes with a margin of 30% under
the ratio limits, and again by the router. The fill cells contain no
decap cells, which break rule M1.b beside other cells. A row next to a
macro's pin edge runs on under the pin-edge halo, and where its NWell
side faces the macro, its last 2 um before the macro's west corner stay
empty. A fill cell there put its NWell within 1.8 um of the SRAM's NWell
(rule NW.b1, at the corner of ``u_sums.u_bank1``). The row ends are
blocked from global placement on, since a placement of the mended slice
put two of the SRAM's tie cells there, and the fill stage fails if any
cell stands there. The nets of any violation that the detailed route
leaves are routed again on their own, as at the top (top-level physical
design, section 11.4).

The global route ends with 502 tracks over the adjusted capacity on 412
gcell edges, and no edge is short of real tracks. Detailed routing ends
with no violation and no antenna violation. The following table gives
the routed wire by layer.

=========  ==========
layer      wire (um)
=========  ==========
Metal2     421,431
Metal3     758,644
Metal4     400,975
Metal5     657,549
TopMetal1  61,632
TopMetal2  0
total      2,300,234
=========  ==========

The drop on the supplies, from the flow's own analysis with every
TopMetal1 strap fed, is 0.40% on ``VDD`` and 0.34% on ``VSS``.

6.6 Results by stage
--------------------

The following table gives the timing of each stage in the functional
mode, by class of path, with the slow corner for setup. The placed
database was timed at the slow corner only, with ideal clocks. The
clock tree stage is timed on placement estimates and the global route on
its own routes. The ECO and final stages are timed on the OpenRCX
extraction scaled for each corner, as at sign-off, and the sign-off column
comes from the sign-off command's own run. Times are in ns.

=====================================  =========  =========  =========  =========  ========
figure                                 placed     tree       global     ECO        sign-off
=====================================  =========  =========  =========  =========  ========
setup, register to register            0.22       0.448      0.071      0.114      0.114
setup, input to register                          1.167      1.122      1.071
setup, register to output                         1.173      1.468      1.050
setup, input to output (feed-through)             0.114      0.229      0.026      0.193
setup TNS, all at slow                 0          0          0          0          0
hold, slow                                        0.211      0.180      0.255      0.255
hold, fast                                        0.101      0.079      0.089      0.089
standard-cell and macro area (um2)                1,245,358  1,250,843  1,250,907
utilization of the core                           79%        79%        79%
=====================================  =========  =========  =========  =========  ========

The flow's timer charges a port-to-port path with the spread between the
early and the late clock arrival at the reference register, which
sign-off does not, so the feed-through reads 0.026 ns in the flow and
0.193 ns at sign-off on the same parasitics. The register paths agree
between the two. The final stage adds no cell to the ECO's layout.

6.7 Sign-off and open items
---------------------------

The whole sign-off was run on the ECO layout and passed every check
(run record of the slice's closure and sign-off). The worst register path
runs from ``u_ctrl.stage_keep[5]`` through the lane products into
``u_lanes.prod_ad[60]`` with 0.114 ns of setup slack, and the worst hold
path ends at an SRAM data input of sum bank 1 with 0.089 ns at the fast
corner. No pin is over its capacitance or slew limit. The design rule
check ran without the kit's extra rules and without density.

The lane products set the slice's remaining margin. Paths of this kind
moved by about 0.25 ns from one placement to the next in earlier runs.


6.8 Metal fill
--------------

The final stage adds floating metal fill to the slice's GDS after the DEF
is written (``scripts/metal_fill.py``, called through ``flow/fill.mk``).
The database, the DEF, the netlist and the extraction hold none of it.
The fill is drawn in the slice's top cell on the kit's filler datatype 22
of Metal1 to TopMetal1, and nothing is drawn over an SRAM. Metal1 to
Metal5 take the free area that is left at the clearance from every drawn,
pin and nofill shape. That area is cut by 0.5 um gaps on a 5 um grid and
opened to 1 um, so every piece is between 1 and 4.5 um wide. Necks and
notches that the opening leaves below 1 um of width or 0.45 um of
spacing are cut out, and the script stops if the whole fill of a layer
still breaks the kit's filler width or spacing. TopMetal1
takes squares of 9.5 um on a 12.6 um step in the gaps between the supply
straps, and squares of 5 um where these do not fit. TopMetal2 is left
empty, because the chip routes and feeds the supply on it anywhere over
the block (Spirula-BDU integration datasheet, section 4).

The following table gives the clearances in um.

===============  ==========  ============  ==========  ===============
layers           to metal    to an SRAM    to the die  kit's minimum
                                           edge        to metal
===============  ==========  ============  ==========  ===============
Metal1 to 5      0.45        1.00          2.00        0.42
TopMetal1        3.10        3.50          5.00        3.00
===============  ==========  ============  ==========  ===============

The margin at the die edge keeps the fill clear of the top level's wires,
which reach up to 0.58 um into the slice at its pins. The margins over the
kit's minimum spacing leave room for the snap of the fill onto the 5 nm
grid.

The following table gives the fill and the global density that the kit's
density rules measure on the slice (sign-off runs of the run record of
density and metal fill). The rules ask for 35 to 60% on Metal1 to Metal5
and for 25 to 70% on the top metals.

===========  ===========  ===========  ===========
layer        fill (um2)   before (%)   after (%)
===========  ===========  ===========  ===========
Metal1       139,935      33.66        42.40
Metal2       295,218      19.66        38.11
Metal3       190,706      24.57        36.49
Metal4       412,644      22.75        48.53
Metal5       324,257      18.60        38.86
TopMetal1    210,278      18.36        31.50
TopMetal2    0            0.00         0.00
===========  ===========  ===========  ===========

Every 800 um window meets the local limits after the fill. Only the global
TopMetal2 density of at least 25% fails, and it is left to the chip's own
TopMetal2.

Note that on Metal1 to Metal5 the fill stands 0.45 um from signal wires.
The timing of section 6.6 comes from the DEF and does not include the
fill's coupling. The final stage took 1 min 3 s with three threads for
the router and three for the fill, of which the fill took 28 s.


7 Spare cells
=============

Release 1.2 adds spare cells to the final slice of releases 1.0 and 1.1,
so that a fix found after tape-out can be made in the metal layers alone.
The spares are gathered in clusters. Each cluster has the same mix, every
spare input is tied to a tie cell of its own cluster and every output is
left open. Spare cells are named ``spare_<cluster>_<nn>`` and their tie
cells ``spare_<cluster>_tie<k>``, so that a later ECO and the checks find
them by the query ``spare_*``. The settings are in
``flow/bdu_slice_spares/spares.toml``.

7.1 Mix
-------

The mix follows the cell types that the final slice netlist uses most,
in the drive strengths that it uses, and the gates that a typical fix
needs. The following table gives the mix of one cluster and each type's
use in the slice.

======================  =====  ======================================
cell                    count  cells of the type in the final slice
======================  =====  ======================================
``sg13g2_inv_1``        2      3,636
``sg13g2_buf_1``        1      2,682
``sg13g2_buf_4``        1      429
``sg13g2_nand2_1``      2      3,630
``sg13g2_nor2_1``       1      3,040
``sg13g2_and2_1``       1      655
``sg13g2_or2_1``        1      558
``sg13g2_xnor2_1``      1      3,363
``sg13g2_mux2_1``       1      12
``sg13g2_a21oi_1``      1      2,628
``sg13g2_o21ai_1``      1      3,272
``sg13g2_sdfrbpq_1``    1      4,251
``sg13g2_tielo``        4      ties of the cluster's 30 inputs
======================  =====  ======================================

The buffer of drive 4 can carry a repaired net over a cluster pitch. The
flop is the slice's register type, a scan flop with asynchronous reset.
A spare flop has its data, scan, clock and reset pins tied low, so it is
held in reset, is no clock sink and is in no scan chain. The kit's fanout
limit of 8 sets the four tie cells of a cluster.

7.2 Clusters
------------

Clusters are placed on a regular pattern over the logic column and over
each of the three bands between the SRAM pairs. The reach target is the
release's own: every standard cell of these regions (fill aside) lies
within 150 um, Manhattan and centre to centre, of the centre of a
complete cluster. On a grid of cells of width a and height b, a cell
lies at most (a + b) / 2 from the centre of its grid cell, so the grid
must keep a + b below 300 um with room for the clusters' spread. The
following table gives the pattern.

================  ===========================  ========  ======================
region            box (um)                     clusters  pitch (um)
================  ===========================  ========  ======================
logic column      1.92 to 661.36, 3.78 to      36        4 by 9, 164.86 by
                  1,099.98                                121.80
band 1            663.36 to 1,448.16, 195.12   5         156.96, on the band's
                  to 308.28                               middle row
band 2            663.36 to 1,448.16, 621.94   5         156.96
                  to 735.42
band 3            663.36 to 1,448.16, 922.00   5         156.96
                  to 1,035.30
================  ===========================  ========  ======================

The grid of the logic column leaves 143.3 um between a corner of the
column and its nearest target. A band is 113 um high, so its cells lie at
most 57 um from the middle row and 78.5 um along it. The 51 clusters hold
714 spare cells and 204 tie cells. The spares are 1.6% of the slice's
43,607 standard cells (fill aside), and 2.1% with their ties. The targets
are generated by ``scripts/spare_plan.py`` with the command line given in
the settings.

7.3 Spare stage
---------------

The spares go into the free sites of the final slice database as a
scripted base-layer stage (``flow/spares/spares.tcl``), not by a new
placement. The stage removes the fill, creates every cluster's cells and
tie nets at its target and legalizes them with every existing cell
locked. It then checks that no cell of the start layout has moved. The
global route is updated incrementally, the detailed router routes the tie
nets, and the fill is put back. The final stage, extraction, timing and
views are those of the slice (section 6), in the folder
``build/bdu_slice_spares``.

Two measures keep the router off the wiring of the start layout. First,
a free site under a Metal1 signal wire of the start layout is barred, and
in a first pass a site under Metal2 too. A spare that the first pass
leaves more than 25 um from its target is placed again with only the
Metal1 sites barred. Second, every wire of the start layout is held as
special wiring while the tie nets are routed, and is given back
afterwards. A spare pin that the held wiring shuts in frees the nets
over it. These are found by the Metal2 tracks that cross the pin, and
then by the pins that the router names. A second routing pass with every
wire free clears what the first could not. The frozen check of the
sign-off command holds ports, pins, pin order, outline, placement and the
clock tree against the final slice of release 1.0. The spare flops are
excepted from the clock-tree comparison with their reason, because the
comparison counts every added flop as a sink.

The following table gives the goals of the stage and the result of the
sign-off run, recorded in the run record of the release 1.2 spares.

=================  ========================================  =====  ======
figure             derivation                                goal   result
=================  ========================================  =====  ======
cells_added        51 clusters of 14 spares and 4 ties       918    918
cells_removed      none                                      0      0
cells_moved        every start cell locked                   0      0
nets_rerouted      204 tie nets and as many neighbours       408    404
=================  ========================================  =====  ======

A fix inside the slice changes all four slice instances of the top,
because the slice is hardened once.

8 The 137.5 MHz grade
=====================

Release 1.4 hardens the slice again as ``bdu_slice_fast`` with ``clk`` at
7.27 ns, inside the outline and with the pins of the release 1.2 slice.
Its RTL is that of release 1.3, which equals the slice RTL of release
1.0. The grade's settings files in ``flow/bdu_slice_fast`` include the
slice's own and set only what the grade changes.

8.1 Paths at 7.27 ns
--------------------

The release 1.3 RTL was synthesized with the 7.27 ns constraints and taken
through the slice flow on the 1.2 floorplan, with scan flops, clock gates,
OCV and uncertainty in. Synthesis gives 39,096 cells and 1,144,141 um2
with the SRAMs (37,525 cells and 1,126,602 um2 at 8.0 ns). The following
table gives the worst setup slack of each class of paths at the slow
corner at each stage (make target ``path-record-fast``,
``scripts/path_record.tcl``). Placement is timed with ideal clocks, the
later stages with the tree. The route column is the global route's
estimate and the final column the extraction of the final layout with
its spares.

==============================  =========  ==========  ======  ======
class                           placement  clock tree  route   final
==============================  =========  ==========  ======  ======
registers to registers          -0.166     0.510       0.334   0.149
window bank 0 read (512x64)     -0.163     0.744       0.790   0.782
window bank 1 read (512x64)     -0.166     0.636       0.604   0.575
window bank inputs              4.943      4.162       4.071   3.973
sum bank 0 read (256x64)        1.218      1.940       2.012   2.032
sum bank 1 read (256x64)        1.210      1.791       1.802   1.836
sum bank inputs                 4.141      3.276       2.874   2.083
power memory read (64x64)       0.217      0.669       0.772   0.423
power memory inputs             3.173      2.446       1.599   0.429
detection state read (64x64)    0.843      1.627       1.669   1.685
detection state inputs          1.107      0.563       0.767   0.391
clock-gate enables              1.909      1.081       1.072   0.769
feed-through                    0.224      0.079       0.243   0.051
inputs to registers             0.663      0.673       0.816   0.305
registers to outputs            0.743      0.818       0.859   0.498
==============================  =========  ==========  ======  ======

The only class that falls short is the window read before the tree, by
0.17 ns at placement, which the SRAM clock lead mends (section 8.2). The
ten worst paths of each group at placement are in the run record of the
137.5 MHz grade. In the first full run the feed-through fell 0.12 ns short
of its first budget and one register path 0.006 ns short, and in the
second, with the feed-through cells held, a comparator chain in
``u_detect`` 0.134 ns short; section 8.5 gives what mended each. Hold at
the final layout keeps 0.086 ns at the fast corner (``u_sums.u_bank1``
``A_DIN``) and 0.222 ns at the slow one.

8.2 Memories
------------

The 512x64 window banks give their data about 6.4 ns after the clock at
the slow corner, 6.7 ns with the late derate, against 7.27 - 0.24 ns less
the capturing flop's setup of about 0.3 ns. Without a lead the read misses
by about 0.17 ns, as at placement, so it fits in one cycle only through
the SRAM clock lead, which the tree sets between 0.5 and 0.9 ns on the
registers' mean arrival, as at 8.0 ns. The lead is bounded from above by
the input setup of the macros, whose address and data come from registers
on the later tree. The following table gives the lead of each SRAM of the
final grade slice and the slack of its read and of its inputs at the slow
corner.

==================================  =========  ==========  ============
SRAM                                lead (ns)  read (ns)   inputs (ns)
==================================  =========  ==========  ============
``u_window.u_bank0`` (512x64)       0.881      0.782       3.973
``u_window.u_bank1`` (512x64)       0.684      0.575       4.034
``u_sums.u_bank0`` (256x64)         0.836      2.032       2.173
``u_sums.u_bank1`` (256x64)         0.704      1.836       2.083
``u_power.u_mem`` (64x64)           0.715      0.423       0.429
``u_detect.u_mem`` (64x64)          0.936      1.685       0.391
==================================  =========  ==========  ============

Every bank's single-cycle read still fits at 7.27 ns, and the sum
read-modify-write keeps its distance of 3 cycles. The tightest input is
the data of the 64x64 detection state memory, 0.391 ns at its lead of
0.936 ns, which bounds that lead from above. The power memory keeps 0.423
ns on its read at a lead of 0.715 ns; at the lower end of the window
(0.5 ns) it would keep about 0.2 ns. No schedule or register of a memory
changes.

8.3 Budgets
-----------

The slice's port budgets are partition budgets and are derived again from
the grade's top at 7.27 ns. The following table gives the derivation. The
arrivals are those of the final grade top, each after the receiving
slice's mean register clock (make target ``checks-fast``, broadcast
check).

=================================================  ======  ==========================================
step                                               ns      basis
=================================================  ======  ==========================================
broadcast at slice 0's west edge                   1.154   measured; the hub's flops are clocked about
                                                           0.4 ns after the slices' registers
broadcast at slice 3's west edge                   3.484   measured (3.63 at the first grade top)
input budget ``bc_in_*``, ``cfg_in_*``             3.80    the largest arrival measured at any stage,
                                                           3.69 ns, with 0.1 ns of margin
left in slice 3 up to its input register           3.23    7.27 - 0.24 - 3.80
feed-through arc allowed                           0.88    held by the slice's arc check (worst 0.859)
slice's own derate on its arc check                0.16    5% of its 1.6 ns tree, at launch and capture
output budget ``bc_out_*``, ``cfg_out_*``          2.20    7.27 - 0.24 - 3.80 - 0.88 - 0.16, rounded
result chain, input (``res_*``)                    3.40    the two add up to 7.30 ns, 0.22 ns over
result chain, output (``res_*``)                   3.90    the period less the uncertainty and gap
scan ports in ``func``                             1.454   a fifth of the period
=================================================  ======  ==========================================

Two own checks hold what the port budgets alone do not. The sign-off
check of the slice removes the common clock path's derate, so its
feed-through check lets the arc take about 1.18 ns. The arc check times
every broadcast and configuration arc of the final slice alone, with the
port drive and load of the constraints and the late derate, and holds it
to 0.88 ns (``scripts/feed_arcs.tcl``; worst 0.859 ns, ``bc_out_pair[37]``).
The broadcast check reads the arrival at every slice's west edge in the
final top against the input budget of 3.8 ns (``scripts/path_record.tcl``;
worst 3.484 ns, slack 0.316 ns, at slice 3). Kept in nanoseconds from 8.0
ns, the output budget of 2.7 ns would have left the arc 0.33 ns.

8.4 Area
--------

The frozen outline holds 980,901 um2 of free core. At the grade's
floorplan its cells take 626,614 um2, 63.9%, against 609,675 um2 (62.2%)
for the 125 MHz slice, 0.9 point above the window of 61 to 63% that set
the outline. That window belongs to the floorplan that set the outline,
so the floorplan check reports the grade's starting utilization as a
figure with that reason (``--fixed-outline``). It holds the placed
utilization to the same margin of 8 points above the grade's own start,
72%: the placed slice is at 67.3% and the final slice at 71.2% with its
spares (70.1% without). The final utilization is above the placer's
density of 0.68, which held at placement, and is reported as a figure.
Without the option the check refuses the grade's floorplan, and it refuses
the final slice against a start of 60%. The grade adds about 17,000 um2 of
cells to the slice, 1.7% of the free core, and no register.

8.5 Changes
-----------

The grade needs no RTL change: its latency stays 16 cycles. The layout
changes are the following, each with the report that gave its reason.

==========================================  ==========================================================
change                                      reason
==========================================  ==========================================================
grade constraints                           7.27 ns and the budgets of section 8.3
feed-through cells held from the tree on    legalization after the tree had pushed 86 output buffers
(``pre_cts.tcl``)                           up to 218 um west of the east edge
SRAM pin-edge corners blocked from the      repair after the tree put a flop on a row end that the
tree on (``pre_cts.tcl``)                   fill stage keeps free (fill check FLW-161)
repair margin after the tree of 0.5 ns      the extraction took up to 0.36 ns off the global route's
(0.4 at 8.0 ns)                             estimate of the worst register paths
ECO setup margin of 0.2 ns (0.1)            the ECO's own routing took 0.24 ns off a path it repaired
ECO setup repair leaves the feed-through    the held feed-throughs kept the flow's worst slack at
outputs alone (``SLICE_ECO_SETUP_FREE``)    -0.03 ns and the repair stopped with a register path at
                                            -0.009 ns, 0.008 ns short at sign-off (second layouts of
                                            the lost-ping mend)
metal fill drops pieces where two tiles     one TopMetal1 spacing fault between tiles of the grade's
meet too close (all levels)                 final slice stopped the fill stage
spare legalization falls back to Metal1     four spare flops found no site clear of Metal1 and Metal2
sites alone (all levels)                    wiring (DPL-0036)
==========================================  ==========================================================

The last two are changes to the project's own scripts. On the levels of
releases 1.0 to 1.3 they change nothing, and their GDS stay equal bit for
bit. The fallback takes the whole first pass to Metal1 sites alone once
any spare finds no site clear of both layers, which all 918 spares of the
grade then were.

Spares are placed by the stage of release 1.2 with the same cluster
contents and reach rule, from the grade's own plan
(``flow/bdu_slice_fast/spares.toml``). Band 1 has no free run of 10 um
between x = 663 and 830 um, beside window bank 0's pin edge, so in the
grade's fuller slice the cluster c36 landed up to 69.7 um from its
target and four cells of the band were out of reach with the plan of
release 1.2. The grade's plan keeps those 51 targets and adds a 52nd
cluster, c51, at (850.00, 225.00), on the first free sites east of that
stretch: 52 clusters, 728 spares and 208 tie cells. Every cell then lies
within 150 um of a complete cluster (worst 148.08 um, at
``bc_in_pair_54__diode``).
