.. ======================================================================
.. integration.rst : integration of the block into the chip
.. ======================================================================

===================================
Spirula-BDU integration datasheet
===================================

1 Design
========

The chip instantiates one hard block, ``bdu``, a strip of
6272.64 x 1130.22 um (7.089 mm2) with its origin at the lower left corner.
The hub, 417.12 um wide, sits at the west end and four copies of the slice
``bdu_slice`` follow it east. The block's GDS already holds the slices'
and the hub SRAMs' GDS, so the chip places a single cell. Its ports are
those of the Spirula-BDU interface specification, section 1, and its
physical design is described in the Spirula-BDU top-level physical design
and in Spirula-BDU physical design: the slice.

Both levels are signed off by the sign-off command. Section 10 lists the
runs that the figures of this datasheet come from, what was not run, and
which figures are estimates. Release 1.1 changes one bit of the detection
record by an ECO of the top, and release 1.2 adds spare cells to the
slice and the hub; sections 11 and 12 give what changed for the chip and
what did not. Sections 1 to 10 hold for every release unless those
sections say otherwise.

2 Hand-off files
================

2.1 Files
---------

``make handoff`` collects the files of both levels of the current
release under ``build/handoff``, and ``make handoff-1.0`` those of release
1.0 under ``build/handoff_1.0``. Each first builds what is missing, writes the top's
abstract, its Liberty views and the constraints of both levels from the
final databases, writes the pin-order files from the top's final DEF and
then checks every file against the layout it comes from (section 2.2).
The following table lists the top's folder, ``build/handoff/bdu``.

=========================  ===============================================================
file                       content
=========================  ===============================================================
``bdu.gds``                layout, with the slices and all 26 SRAMs merged in, one top
                           cell ``bdu``
``bdu.lef``                abstract with the signal pins, the supply pins and one
                           obstruction for each layer (section 4)
``bdu_slow.lib``           timing model at the slow corner, functional mode (section 8)
``bdu_typ.lib``            timing model at the typical corner
``bdu_fast.lib``           timing model at the fast corner
``bdu.v``                  netlist, with the slices as instances of ``bdu_slice``
``bdu.spef``               extracted parasitics of the top's own nets (OpenRCX, the kit's
                           pattern rules)
``bdu_slow.spef``          the same with the capacitance scaled by 1.12 for the slow corner
``bdu_fast.spef``          the same with the capacitance scaled by 0.88 for the fast corner
``bdu_func.sdc``           constraints of the functional mode
``bdu_shift.sdc``          constraints of the scan shift mode
``pins_beamformer.csv``    ``bf_*`` pins along the south edge (section 3.2)
``pins_formatter.csv``     ``det_*`` pins along the north edge
``pins_west.csv``          clock, reset, test, ``scan_in`` and APB pins along the west edge
``pins_east.csv``          ``scan_out`` pins along the east edge
``pin_order.txt``          report of the pin-order check
=========================  ===============================================================

The slice's folder, ``build/handoff/bdu_slice``, holds the same set for
``bdu_slice`` without the pin-order files. The memory list
(``memlist.txt`` and ``memlist.json``) is the one that
``scripts/memlist.py`` writes for the flow. It names the four SRAM shapes
that the block uses, the kit's views of each and the kit's version, and
never the withdrawn shape. ``manifest.txt`` gives the size and SHA-256
sum of every file, and ``check.txt`` the result of the check.

Each Liberty view is written from the final database with the
extraction of its own corner (the nominal one at typical). A view
carries one comment line ``rests on:`` for each model that it depends on
and that is not of its own corner. The top's views name the slice's
abstract, whose internal paths they leave out, and the fast views of both
levels name the SRAM views at -55 C that stand in for -40 C. A model of
the typical corner used at another corner would be named the same way.

The abstract of the top carries every TopMetal1 strap as a supply pin,
the slices' straps included. ``write_abstract_lef`` marks only the top's
own wires, so ``scripts/lef_straps.py`` adds the straps of each placed
slice from the slice's abstract.

Each SDC is written from the level's final database and extraction with
the committed constraints of its mode. Every port budget is therefore
already tied to its reference register, and the file reads on its own.

2.2 Check
---------

The check compares each file with the RTL or with the final layout of
its level. The following table lists what is compared and the tolerance.

==========================  =================================================  ==================
files                       compared with                                      tolerance
==========================  =================================================  ==================
every file                  present and not empty                              none
LEF and Liberty pins        elaborated RTL ports, names and directions         none
LEF signal pins             final DEF pins, direction, layer and rectangle     0.001 um
LEF supply pins             DEF supply shapes and each placed slice's straps,  0.001 um
                            TopMetal1 only, one pitch over each slice
LEF obstructions            every metal that the DEF uses, over the outline,   none
                            nothing on TopMetal2
pin-order files             DEF pin, direction, layer and centre, the order    0.001 um
                            column along the edge, every pin once
Liberty arcs                the level's own timing at the same corner          0.010 ns
                            (``scripts/view_timing.tcl``)
Liberty marks               the libraries that the view was written with       none
slice slow view             minimum period against the slice's sign-off        0.005 ns
                            setup slack (Run table of sign-off figures)
GDS                         one top cell, each slice cell equal to the slice   none
                            GDS, slices at the DEF's places, the SRAMs of
                            both DEFs, each equal to the kit's GDS
memory list                 the SRAMs that both DEFs place, the kit version,   none
                            no withdrawn shape
slice files                 the copies that the top's layout was built on      none
==========================  =================================================  ==================

The layout's timing is read in one router session for each level and
corner, on the final database with the corner's extraction and the
functional constraints. The port budgets and drivers are removed, every
port is given a budget of zero, and clock uncertainty and external load
are set to zero, because the views carry neither. Setup and hold arcs are
read with the constraints' derates, and clock-to-output and feed-through
delays without them, because the views leave the derates to the level
above. Each arc is compared at its first table entry (zero input slew and
the pin's own load). Arcs from ``rst_n`` and ``presetn``, whose paths a
max-delay exception bounds, are listed and not compared. The comparison
with sign-off holds because the slice's worst setup path at sign-off is
a register-to-register path at the slow corner.

``make handoff-check`` checks the collected files again without building
anything (``make handoff-check-1.0`` for release 1.0). ``make
handoff-check-bad`` runs the check on bad copies of the
hand-off, each with one file changed, replaced or removed by a case of
``tests/cases/handoff``, and on a missing RTL port list. Every case must
fail with the miss that it names. The results of a hand-off run are
given in Run record: hand-off views and their checks.

3 Outline and pins
==================

3.1 Pin edges
-------------

Every signal pin sits on the edge of its interface, as planned in the
Spirula-BDU top-level physical design, section 6. Pins on the south and
north edges are on Metal2 and those on the west and east edges on Metal3,
each 0.20 um wide along the edge and 0.72 um deep, and all of them touch
the outline. The following table gives the edges and the spans of the
pin centres.

======================================  =====  =====  ==============================  ============================
interface                               edge   pins   span (um)                       connects to
======================================  =====  =====  ==============================  ============================
beamformer (``bf_*``)                   south  68     x = 373.44 to 405.60            beamformer, south of the hub
detection (``det_*``)                   north  68     x = 213.12 to 245.28            formatter, north of the hub
clocks                                  west   3      y = 6.30 to 7.14                chip clock generation
APB, resets, test, ``scan_in``          west   93     y = 558.60 to 597.24            reset and test control, APB
``scan_out``                            east   8      y = 688.80 to 691.74            test control
======================================  =====  =====  ==============================  ============================

The beamformer and the formatter are placed against the hub, south and
north of it, so that the streams need no wire along the strip. The
beamformer pins lie beside the west edge of slice 0 and the detection pins
above the hub's logic column, between its two SRAMs. Every scan chain
leaves at the east end, 6.27 mm from the west edge, and the chip routes the
eight ``scan_out`` lines back to its test control.

3.2 Pin-order files
-------------------

``scripts/pin_order.py`` writes one file for each edge from the final
DEF. Each lists the pins in order along the edge, west to east on the
south and north edges and south to north on the west and east edges. The
following table gives the columns.

==============  ===================================================
column          content
==============  ===================================================
``order``       position along the edge, from 1
``name``        port name with its bit index
``direction``   ``input`` or ``output``
``layer``       routing layer of the pin
``x_um``        x of the pin centre in um, from the block's origin
``y_um``        y of the pin centre in um
``width_um``    width of the pin along the edge in um
==============  ===================================================

The script also checks that every pin lies on the edge of its interface
and that the pins of every bus follow their bit index along the edge. The
buses stand in ordered groups at a pitch of 0.48 um (south and north) or
0.42 um (west), ``bf_data[0]`` and ``det_data[0]`` at the west end of
their group and ``apb_paddr[0]`` at the south end of the APB group.

4 Supply
========

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal and
between 1.08 and 1.32 V over the corners. On the sustained workload of
the specification (one pair every 2 cycles) it takes 257.3 mW at the
typical corner, of which the four slices take 62.9 mW each and the hub
5.6 mW (sign-off power of both levels). Its supply pins are its
TopMetal1 straps, 2.2 um wide and vertical, and the chip feeds them from
its own TopMetal2 through TopVia2. The block has nothing on TopMetal2, so
the chip may use that layer anywhere over the block. TopMetal1 and every
layer below it are obstructed over the whole outline.

The following table gives the straps that the chip must join, as the
abstract carries them. The straps of slice k run from y = 22.68 to
1126.44 um, and those of the hub are cut by its two SRAMs as given in the
last column. Over each hub SRAM its own straps run at a third of the
pitch and join the hub's straps in line with them.

================================  ======  ==========================================  =========  ============================
straps                            net     centre x (um)                               count      y extent (um)
================================  ======  ==========================================  =========  ============================
hub, below the table              VSS     23.60 + 36.48 j, j = 0 to 2                 3          0 to 705.22
hub, below the table              VDD     41.84 + 36.48 j, j = 0 to 2                 3          0 to 705.22
hub, logic column                 VSS     133.04 + 36.48 j, j = 0 to 4                5          0 to 1130.22
hub, logic column                 VDD     151.28 + 36.48 j, j = 0 to 3                4          0 to 1130.22
hub, below the buffer             VSS     315.44 + 36.48 j, j = 0 to 2                3          0 to 338.56
hub, below the buffer             VDD     297.20 + 36.48 j, j = 0 to 3                4          0 to 338.56
slice k                           VSS     424.88 + 1459.20 k + 36.48 j, j = 0 to 39   40 each    22.68 to 1126.44
slice k                           VDD     443.12 + 1459.20 k + 36.48 j, j = 0 to 39   40 each    22.68 to 1126.44
east strip                        VDD     6255.50                                     1          14.49 to 1127.07
east strip                        VSS     6261.68                                     1          0 to 1130.22
================================  ======  ==========================================  =========  ============================

The chip should place its TopVia2 along the whole length of the slices'
straps, because a slice fed only from the ends of its straps would see
the drop of 1.1 mm of TopMetal1. The specification's static IR budget is
3% per rail, shared as 1.5% to each level. With ideal supplies on the
TopMetal1 pins the slice drops 0.050% and the top 0.067% (sign-off runs of
section 10), 0.117% together, so about 2.88% of the 3% is left for the
chip's own grid up to the block's pins. The drop has not been analysed
with the chip's grid.

5 Clocks and resets
===================

The clocks and resets are those of the Spirula-BDU specification,
section 11. The following table gives the clocks.

==============  ========  ==========  =====  ==================================================
clock           period    frequency   mode   use
==============  ========  ==========  =====  ==================================================
``clk``         8.0 ns    125 MHz     func   core, hub and slices
``pclk``        20.0 ns   50 MHz      func   APB registers
``scan_clk``    40.0 ns   25 MHz      shift  core and APB registers, through the clock muxes
==============  ========  ==========  =====  ==================================================

The three clocks are asynchronous to each other, and the block
synchronizes every crossing itself.

Both resets are active low, assert asynchronously and are released
through the block's own synchronizers, so the chip may release them at
any time and in either order. ``bf_ready`` first rises at the fifth
``clk`` edge after ``rst_n`` rises (fourth to sixth, Spirula-BDU
specification, section 11), and the first APB access completes at the
fourth ``pclk`` edge after ``presetn`` rises (third to fifth). The slices
leave reset before the hub. The following table gives the minimum
lengths.

==============  ========  ===================================================  ==============
reset           domain    minimum low time                                     at 125/50 MHz
==============  ========  ===================================================  ==============
``rst_n``       core      16 ``clk`` cycles and 4 ``pclk`` cycles              128 ns
``presetn``     APB       4 ``pclk`` cycles                                    80 ns
==============  ========  ===================================================  ==============

While the core is in reset, ``bf_ready`` and ``det_valid`` are 0, and an
APB access that needs the core completes at once with ``apb_pslverr`` set.
The core keeps its configuration while only the APB domain is in reset.

Each clock reaches the block's registers through a clock mux and a tree
inside the block. The port budgets of section 6 count from the mean clock
arrival at the registers, so the chip balances the registers that
exchange data with the block against that arrival at each corner. The
following table gives the mean arrivals from the clock pin, as the
sign-off run of the top measured them on the layout that commit
``8ab1318`` builds, and the minimum period of the block's own paths as
the Liberty views of the first release 1.0 layout carry it (not measured
again).

=====================================  ==========  ==========  ==========
figure                                 slow        typical     fast
=====================================  ==========  ==========  ==========
``clk`` mean arrival, func             3.771 ns    2.360 ns    1.579 ns
``pclk`` mean arrival, func            3.944 ns    2.468 ns    1.681 ns
``scan_clk`` mean arrival, shift       3.916 ns    2.449 ns    1.645 ns
minimum period of ``clk``, top view    7.182 ns    4.599 ns    3.091 ns
minimum period of ``pclk``, top view   4.832 ns    3.069 ns    2.060 ns
minimum period of ``clk``, slice view  7.886 ns    4.940 ns    3.257 ns
=====================================  ==========  ==========  ==========

On the first release 1.0 layout the core registers' arrivals spread
over 0.097 ns and the APB registers' over 0.017 ns at the slow corner. The top's views leave out the paths
inside the slices, so the slice view's minimum period (its worst path,
0.114 ns inside the 8 ns period at slow) is the block's limit.

6 Port budgets
==============

The port budgets come from the constraints of each mode
(``constraints/bdu_func.sdc`` and ``constraints/bdu_shift.sdc``). An input
budget is the time that the chip may take from the clock edge at the
block's registers to the pin, and an output budget is the time that the
chip's path from the pin to its own register may take. Both count from the
mean clock arrival at the block's registers. The following table gives the
budgets in ns.

=============================  =====  ===========  ===========  ============
ports                          mode   input, max   output, max  clock
=============================  =====  ===========  ===========  ============
``bf_*``                       func   3.6          3.6          ``clk``
``det_*``                      func   3.2          3.2          ``clk``
``apb_*``                      func   9.0          9.0          ``pclk``
``scan_in``, ``scan_out``      func   1.6          1.6          ``clk``
every data port                shift  8.0          8.0          ``scan_clk``
``rst_n``, ``presetn``         shift  8.0                       ``scan_clk``
=============================  =====  ===========  ===========  ============

The minimum of every budget is 0 ns. An input must therefore not change
before the clock edge at the block's registers, and an output may change
right after that edge. Every input is driven by an sg13g2_buf_4 and every
output loaded with 10 fF in these constraints. The Liberty views give the
arcs for other slews and loads.

Inside the block the paths from ``rst_n`` to its synchronizers are bounded
to 8.0 ns and those from ``presetn`` to 20.0 ns, with clock latency
ignored and without a hold check, because the synchronizers settle the
release. ``test_mode`` and ``scan_en`` are held at 0 in functional mode.

7 Scan
======

Every register of the block is a scan flop. The eight chains enter at
``scan_in[7:0]`` on the west edge, pass through the hub and then through
chain k of each slice from west to east, and leave at ``scan_out[7:0]`` on
the east edge. The chip connects them to its test control.

The shift mode sets ``test_mode`` = 1 and ``scan_en`` = 1. The two clock
muxes of the block then pass ``scan_clk`` to the core and the APB
registers, and the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, so the tester drives the resets synchronously to
``scan_clk``. The following table gives the chains of the final netlists.

==========================  ==========================================
item                        value
==========================  ==========================================
chains                      8, non-inverting
flops per chain             2,359 to 2,390
hub flops per chain         143 to 170
slice flops per chain       554 or 555 in each slice
lockup latches              2 per chain, in the hub
==========================  ==========================================

Only the shift is constrained. Capture cycles in test mode are timed by
neither mode's constraints. The 26 SRAMs have no test access, because
their BIST pins are tied off inside the block.

8 Timing views
==============

Each Liberty view is written in a session of its own with only its
corner's libraries loaded, from the final database and its extraction, in
functional mode. The port drivers of the constraints are left out, so that
the chip's own driver sets the input slew. The following table gives the
corners.

==========  ===============  ============================================================
view        point            libraries
==========  ===============  ============================================================
slow        1.08 V, 125 C    slow standard cells and SRAMs, slice view at slow
typical     1.20 V, 25 C     typical standard cells and SRAMs, slice view at typical
fast        1.32 V, -40 C    fast standard cells, SRAMs at 1.32 V and -55 C, slice view
                             at fast
==========  ===============  ============================================================

The kit has the SRAMs' fast view at -55 C only, and it stands in for
-40 C. The views model the functional mode, so ``scan_clk``, ``scan_en``
and ``test_mode`` carry no arcs. The shift mode is timed from the netlist,
the parasitics and ``bdu_shift.sdc``. The timing model leaves out the
bounds between ``clk`` and ``pclk``, which lie inside the block and touch
no port. ``bc_out_valid[3]`` of the slice has no arc, because the RTL ties
it low.

9 Requirements on the chip
==========================

The following table lists what the block expects from the chip.

==========================  ==============================================================
item                        requirement
==========================  ==============================================================
placement                   upright (R0), beamformer south and formatter north of the hub
supply                      TopVia2 from the chip's TopMetal2 onto every TopMetal1 strap
                            of section 4, 1.08 to 1.32 V
routing over the block      TopMetal2 only
clocks                      ``clk``, ``pclk`` and ``scan_clk`` of section 5 at the
                            west clock pins, balanced against the insertion delay
resets                      minimum lengths of section 5, release at any time
functional mode             ``test_mode`` = 0 and ``scan_en`` = 0
shift mode                  ``test_mode`` = 1, ``scan_en`` = 1, resets synchronous to
                            ``scan_clk``
port timing                 the budgets of section 6 at every corner
pin order                   as in the pin-order files, not by bit index
==========================  ==============================================================

10 Status
=========

10.1 Runs
---------

The figures of this datasheet come from the final layouts of both levels
and from the runs listed below. Sections 3, 4 and 8 come from the files
that ``make handoff`` writes from those layouts, and section 7 from the
scan flush of the final netlists (``make scan-flush-top``). The budgets
of section 6 are those of the committed constraints. Every level was
laid out again for the lost-ping mend, and every level that holds the
hub again for the calibration of owed pings (Spirula-BDU release notes,
section 1.3). The following table gives the whole runs of the release
1.0 levels on the layouts that commit ``8ab1318`` builds.

====================  ================================  ======  =========  =========  =========  =======  ===============
level                 verdict                           passed  setup      hold       power      IR drop  cell area (um2)
====================  ================================  ======  =========  =========  =========  =======  ===============
``bdu_slice``         SIGNOFF PASS                      29      +0.027 ns  +0.075 ns  63.20 mW   0.053%   672,763
``bdu``               SIGNOFF PASS                      30      +0.195 ns  +0.065 ns  258.47 mW  0.082%   121,626
====================  ================================  ======  =========  =========  =========  =======  ===============

The runs are recorded in the run record of the calibration of owed
pings, and their figures in the run table of sign-off figures
(``runs/signoff.csv``). Sections 11 to 14 compare each release with the
one before on earlier layouts, and those comparisons were not measured
again.

10.2 Not run and estimates
--------------------------

The following were not run or rest on estimates.

1. The kit's density rules are not part of the configured sign-off. On
   the filled GDS of either level they fail only the global TopMetal2
   minimum of 25%. The block draws nothing on TopMetal2, so the chip's
   own TopMetal2 over the block must meet that minimum.
2. The kit's extra DRC rules are not run inside the slice, because the
   sign-off command leaves them out over 10,000 cells. They run on the
   strip outside the slices.
3. Flat timing covers the slow and fast corners without crosstalk. The
   typical corner is timed only through the Liberty views.
4. The top's Liberty views rest on the slice's abstract and its views,
   and the fast views of both levels on the kit's SRAM views at -55 C,
   which stand in for -40 C. Each view says so in its header.
5. Power and IR drop are those of the sign-off command's sustained
   workload, with ideal supplies on the TopMetal1 pins. The drop with the
   chip's grid has not been analysed.
6. The metal fill is drawn in the GDS alone, so its coupling is in no
   timing figure.
7. The stricter antenna deck for the diodes at the slice boundary was not
   run.

11 Release 1.1
==============

11.1 Change
-----------

In release 1.1, bit 3 of the detection record is the ``clamped`` flag
(Spirula-BDU specification, section 8, and the interface specification,
section 2). It is 1 when calibration clamped the range at 0 or at
2^24 - 1, and 0 otherwise. In release 1.0 the bit is always 0. Monitor
records and every other bit and cycle at every port are unchanged. A
formatter that ignored bit 3 of release 1.0 needs no change.

The change was made as a base-layer ECO on the final top of release 1.0:
three gates were added in the hub and one was removed, no cell moved, and
19 nets were routed again. The slice, its GDS, views and sign-off are
those of release 1.0.

11.2 Hand-off files
-------------------

``make handoff`` builds the release 1.1 hand-off from the ECO's final top
into ``build/handoff`` and checks it as for release 1.0, and ``make
handoff-check-bad`` refuses its bad copies. The release 1.0 files stay
buildable from the release 1.0 databases with ``make handoff-1.0`` (into
``build/handoff_1.0``). The following table compares the two hand-offs
file by file.

=====================================  ==========================================================
file                                   release 1.1 against release 1.0
=====================================  ==========================================================
``bdu.gds``                            three new gates in the hub and their wires, fill redrawn
``bdu.v``, ``bdu*.spef``               the ECO's netlist and extraction
``bdu_slow.lib``, ``bdu_typ.lib``,     ``clk``'s minimum period 7.644 ns at slow (7.182), 4.830
``bdu_fast.lib``                       ns at typical (4.599), 3.227 ns at fast (3.091), from the
                                       new path into the flop of ``det_data[3]``. The
                                       clock-to-output arcs of 73 core-clock outputs moved by
                                       at most 0.046 ns at slow (``det_last``), 0.025 ns at
                                       typical and 0.015 ns at fast, through the coupling of
                                       the new wires; ``det_data[3]`` moved by at most 0.002 ns
``bdu.lef``                            unchanged
``*_func.sdc``, ``*_shift.sdc``        unchanged
``pins_*.csv``, ``pin_order.txt``      unchanged
``memlist.txt``, ``memlist.json``      unchanged
every ``bdu_slice`` file               unchanged
=====================================  ==========================================================

The scan chains, their lengths and their order are unchanged, because
synthesis of release 1.0 had kept the flop of bit 3; the scan flush of
section 7 passes on the ECO's netlist. The ports, pins, pin order, outline
and clock tree are those of release 1.0, as the sign-off command's frozen
check confirms against the final top of release 1.0.


12 Release 1.2
==============

12.1 Change
-----------

Release 1.2 adds spare cells to the slice and to the hub in the free
sites of their final layouts, so that a fix found later can be made in
the metal layers alone. Function, ports, pins, pin order, outline, the
place of every existing cell and the clock trees are those of release
1.1. Each slice holds 51 clusters (714 spare cells and 204 tie cells) and
the hub 12 clusters (132 spare cells and 36 tie cells). Each cluster
holds inverters, buffers, NAND, NOR, AND, OR and XNOR gates, a 2:1 mux,
AND-OR-invert gates and one scan flop of the registers' type (Spirula-BDU
physical design, slice section 7, and top-level physical design,
section 13). Every spare input is tied low by a tie cell of its cluster
and every output is open. A spare flop has its clock and reset tied low,
so it is held in reset, is no clock sink and is in no scan chain.

A metal-only fix disconnects a spare's inputs from its tie net, connects
them and its output to the nets of the fix, and leaves the base layers
alone. A fix inside the slice changes all four slice instances, because
the slice is hardened once and placed four times; a fix that one slice
alone needs must be made in the hub or in the slice with an input that
tells the slices apart.

12.2 Spare lists
----------------

Each level's hand-off folder holds its spare list, generated from its
final DEF by ``scripts/spare_list.py``: ``bdu_slice/bdu_slice_spares.txt``
with the slice's spares in the slice's coordinates, and
``bdu/bdu_spares.txt`` with the hub's spares and each slice instance's
spares in the top's coordinates, named ``u_sliceN/spare_...``. The
following table gives the columns, tab-separated after two comment lines.

===========  ===============================================================
column       content
===========  ===============================================================
name         instance name, ``spare_<cluster>_<nn>`` or ``spare_<cluster>_tie<k>``
cell         cell type of the kit
cluster      cluster name, with the slice instance for a slice's spare
x_um, y_um   placed origin in um, in the level's coordinates
orient       orientation as in DEF
===========  ===============================================================

The hand-off check makes both lists again from the final DEFs and
compares them with the files (3,840 cells in the top's list, 918 in the
slice's).

12.3 Hand-off files
-------------------

``make handoff`` builds the release 1.2 hand-off into ``build/handoff``
and checks it, and ``make handoff-check-bad`` refuses its bad copies.
The hand-offs of release 1.1 and 1.0 stay buildable with ``make
handoff-1.1`` (into ``build/handoff_1.1``) and ``make handoff-1.0``. The
following table compares the hand-offs of releases 1.2 and 1.1 file by
file. The port timing behind the Liberty views was compared by ``make
handoff-compare`` at every corner.

=====================================  ==========================================================
file                                   release 1.2 against release 1.1
=====================================  ==========================================================
``bdu.gds``, ``bdu_slice.gds``         spare clusters, their tie wires, fill redrawn
``*.v``, ``*.spef``                    the netlists and extractions with the spares
``bdu_slow.lib``, ``bdu_typ.lib``,     minimum periods unchanged (``clk`` 7.645 ns at slow). The
``bdu_fast.lib``                       largest change is 0.017 ns at slow in the setup of
                                       ``bf_data[11]``; clock-to-output arcs moved by at most
                                       0.010 ns at slow (``det_data[45]``), 0.006 ns at typical
                                       and 0.003 ns at fast, through the coupling of the tie wires
``bdu_slice_slow.lib``,                ``clk``'s minimum period 7.899 ns at slow (7.886 ns), 4.945
``bdu_slice_typ.lib``,                 ns at typical (4.940) and 3.258 ns at fast (3.256). The
``bdu_slice_fast.lib``                 largest change is 0.014 ns at slow in the setup of
                                       ``res_in_data[12]``; clock-to-output arcs moved by at
                                       most 0.009 ns (``scan_out[3]``), feed-through arcs by at
                                       most 0.004 ns
``bdu_slice.lef``                      unchanged
``bdu.lef``                            pins and obstructions unchanged; one pin's antenna area
                                       ratio on Metal3 (32.76 for 31.69)
``*_func.sdc``, ``*_shift.sdc``        budgets unchanged; the reference register of the port
                                       budgets, a flop at the mean clock arrival, is another one
``pins_*.csv``, ``pin_order.txt``      unchanged
``memlist.txt``, ``memlist.json``      unchanged
``bdu_spares.txt``,                    new, section 12.2
``bdu_slice_spares.txt``
=====================================  ==========================================================

12.4 Power
----------

The spares add leakage and no switching, since their inputs are tied.
The following table gives the sign-off power of each level at the
sign-off workload, from the whole runs of release 1.2 and of
releases 1.0 and 1.1 (``runs/signoff.csv``).

==================  ====================  ====================  ===============
level               leakage, release 1.2  leakage, release 1.1  power, 1.2
==================  ====================  ====================  ===============
``bdu_slice``       9.950 uW              9.823 uW              62.92 mW
hub of ``bdu``      1.575 uW              1.548 uW              \-
``bdu``, whole      41.38 uW              40.84 uW              257.33 mW
==================  ====================  ====================  ===============

The scan chains, their lengths and their order are unchanged; the scan
flush of section 7 passes on both netlists of release 1.2. The ports,
pins, pin order, outline and clock trees are those of release 1.1, as
the sign-off command's frozen checks confirm against the final slice and
the final top of release 1.1.


13 Release 1.3
==============

13.1 Change
-----------

Release 1.3 changes the function of the hub, from the masks of release
1.2, in the metal layers alone. Detection record bit 4 is
``uncalibrated`` (interface specification, section 2) and ``ID`` reads
0x53420208, version 2 (section 3). A formatter that ignored bit 4 needs
no change. One that expected it to be 0 finds it set in every found
record while calibration is off, which is the reset value of
``CONTROL`` and returns with every APB reset. A driver tells release 1.3
from the earlier releases by the ``ID`` version; bit 4 = 0 on a version
1 part says nothing about calibration.

The fix takes eight spares of the hub (three in cluster c07, two each in
c06 and c08, and one in c10) and changes no cell, base layer, clock tree
or scan chain (top-level physical design, section 14). The slices are
those of release 1.2, unchanged. The following table gives the masks
that the fix changes, from a layer-by-layer comparison of the merged GDS
of release 1.3 with that of release 1.2; no other mask differs.

==========  ==================  ==================================================
mask        GDS layers          change
==========  ==================  ==================================================
Metal1      8/0, 8/22           wiring and via enclosures at the pins, fill
Via1        19/0                vias at the pins
Metal2      10/0, 10/22         wiring of the 20 nets, fill beside it
Via2        29/0                vias between Metal2 and Metal3
Metal3      30/0, 30/22         wiring of the 20 nets, fill beside it
==========  ==================  ==================================================

The hand-off folder of the top holds this list as ``bdu/bdu_masks.txt``.

13.2 Spares left
----------------

The top's spare list marks each spare as ``used`` by the fix or ``free``
in a last column (``state``); the slice's list is that of release 1.2.
Clusters c06, c07, c08 and c10 are no longer complete, so 8 of the hub's
12 clusters are. With only complete clusters counted, 1,906 of the
hub's standard cells lie beyond 150 um of one, the farthest (``output557``)
391.81 um from c04. These are figures of what remains, not a target. The
3,672 spare and tie cells of the slices are untouched.

13.3 Hand-off files
-------------------

``make handoff`` builds the release 1.3 hand-off into ``build/handoff``
and checks it, with both spare lists and the mask list made again from
the final DEF and the shipped GDS, and ``make handoff-check-bad`` refuses
its bad copies. The hand-offs of releases 1.2, 1.1 and 1.0 stay
buildable with ``make handoff-1.2`` (into ``build/handoff_1.2``), ``make
handoff-1.1`` and ``make handoff-1.0``. The following table compares the
hand-offs of releases 1.3 and 1.2 file by file; ``make handoff-compare``
compared the port timing behind the Liberty views at every corner.

=====================================  ==========================================================
file                                   release 1.3 against release 1.2
=====================================  ==========================================================
``bdu.gds``                            the fix's wiring and vias on Metal1 to Metal3, fill there
``bdu.v``, ``bdu*.spef``               the netlist and extraction with the joined spares
``bdu_slow.lib``, ``bdu_typ.lib``,     ``clk`` minimum period unchanged (7.645 ns at slow). The
``bdu_fast.lib``                       setup of ``apb_paddr[3]`` rises by 0.275 ns at slow
                                       (0.391 to 0.666 ns) and its hold falls by 0.169 ns, since
                                       its net now also reaches cluster c05; clock-to-output
                                       arcs moved by at most 0.038 ns (``apb_prdata[10]``)
``bdu.lef``                            pins and obstructions unchanged; the antenna figures of
                                       ``apb_paddr[2]``, whose net now runs to cluster c05
                                       (area ratio 75.3 on Metal3 for 12.5, limit 200)
``bdu_func.sdc``                       budgets unchanged; the reference register of the port
                                       budgets is another flop at the mean clock arrival
``bdu_shift.sdc``, ``pins_*.csv``,     unchanged
``pin_order.txt``, ``memlist.*``
every file of ``bdu_slice/``           unchanged (release 1.2)
``bdu_spares.txt``                     the ``state`` column, section 13.2
``bdu_masks.txt``                      new, section 13.1
=====================================  ==========================================================

14 Release 1.4, the 137.5 MHz grade
===================================

14.1 What changes
-----------------

The 137.5 MHz grade is ``bdu`` with ``clk`` at 7.27 ns, for a receiver that
samples its beams at 268.55 kS/s (Spirula-BDU specification, section 12).
The chip team changes the core clock alone. The function at every port
and register is that of release 1.3, cycle for cycle, with ``ID``
0x53420208, and the outline, pins, pin orders, supply pins, memory list
and port budgets in nanoseconds are those of release 1.3. The cell names
stay ``bdu`` and ``bdu_slice``, so a chip holds one grade or the other;
software cannot tell them apart, and the chip's own records must say
which grade it carries. The following table compares the grade's
hand-off with that of release 1.3 (``make handoff-compare-fast``, on both
hand-offs of this build).

=====================================  ==========================================================
file                                   the 137.5 MHz grade against release 1.3
=====================================  ==========================================================
``bdu.lef``, ``bdu_slice.lef``         macro, size and every pin equal (direction, use, shapes);
                                       obstructions on the same layers; antenna figures differ
                                       on 232 and 444 pins, since the wiring is new
``bdu_func.sdc``                       ``clk`` at 7.27 ns, scan ports at a fifth of it (1.454 ns),
                                       the reset and crossing bounds at one core period; every
                                       stream and APB budget unchanged
``bdu_slow.lib`` and the others        ``clk`` minimum period 6.423 ns at slow (7.645 ns); the
                                       core flops' mean clock arrival 3.302 ns at slow (3.494 ns),
                                       so clock-to-output arcs are up to 1.21 ns shorter
                                       (``scan_out[5]``); APB setup within 0.49 ns
``bdu_slice_*.lib``                    minimum period 7.125 ns at slow (7.899 ns); feed-through
                                       arcs up to 0.15 ns shorter
``bdu.gds``, ``bdu.v``, ``*.spef``     a new layout of both levels: cells, wiring, clock trees,
                                       scan chains and spares are the grade's own
``bdu_spares.txt``,                    the grade's spare cells, with the same cluster contents
``bdu_slice_spares.txt``               from plans of the grade's own (52 slice clusters, 13 in
                                       the hub); no spare is used
``bdu_shift.sdc``, ``pins_*.csv``,     unchanged
``pin_order.txt``, ``memlist.*``
=====================================  ==========================================================

The scan chains are stitched again by the grade's flow, so test patterns
are made again from the grade's netlist. The figures of the grade at the
slow corner, from its whole runs in the clean clone of commit
``7683ebb``, are given in the following table beside those of release
1.3.

==========================  ===================  ===================
figure                      137.5 MHz grade      release 1.3
==========================  ===================  ===================
setup slack, top            +0.215 ns            +0.357 ns
hold slack, top             +0.084 ns            +0.072 ns
power, sustained workload   287.3 mW             257.33 mW
energy of the workload      157.6 uJ             154.9 uJ
static IR drop, top         0.048%               0.067%
setup, hold, slice          +0.145, +0.086 ns    +0.102, +0.089 ns
power, slice                70.30 mW             62.92 mW
==========================  ===================  ===================

14.2 Hand-off files
-------------------

``make handoff-fast`` builds the grade's hand-off into
``build/fast/handoff`` and checks it, with both spare lists made again
from the final DEFs, and ``make handoff-check-bad-fast`` refuses its bad
copies. Both grade levels are signed off: each gives SIGNOFF PASS in its
whole run, and every own check of the grade passes (Spirula-BDU release
notes, section 1.4).

14.3 Metal fill of the 125 MHz grade
------------------------------------

From release 1.4 on, the metal fill keeps the holes of its pieces round
the wires inside them, at every level, and the fill stage stops if any
piece lies over wiring. The GDS of releases 1.0 to 1.3 built from this
checkout therefore differ from those first handed off in their filler
shapes alone: 55 pieces in the slice (Metal2 32, Metal3 3, Metal4 20)
and 9 more in the top cell (Metal2 5, Metal3 2, Metal4 1, Metal5 1) now
have a hole round a wire. In the GDS first handed off those pieces cover
the wire, so filler metal merges into a signal wire that the extraction,
timing and antenna figures do not see; none of them joins two nets, and
LVS passes. No drawing, pin, label or via shape and no cell placement
changes, and the mask list of release 1.3 against release 1.2 is the
same (run record of fill pieces with holes). A chip that takes the 125
MHz grade should take the rebuilt GDS. The views other than the GDS do
not change.
