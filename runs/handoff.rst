.. ======================================================================
.. handoff.rst : run record of the hand-off views and their checks
.. ======================================================================

===============================================
Run record: hand-off views and their checks
===============================================

1 Run
=====

The hand-off was built by ``make handoff`` from the final databases of
the slice and of the top with the 417.12 um hub, with the layout stages
held back (``-o`` on every database), so that nothing but the views was
rebuilt. The log is ``build/handoff_try/make_handoff.log`` and the files
are in ``build/handoff``. The bad cases were run by
``make handoff-check-bad`` on that hand-off.

2 Causes and fixes
==================

The top's Liberty views were timed on the nominal extraction at every
corner, because ``views_top.tcl`` read the SPEF beside the database. The
first comparison with the layout's own timing at the slow corner found
clock-to-output arcs of ``apb_prdata`` up to 0.30 ns short and setup
arcs of ``bf_data`` up to 0.54 ns off. Each view now reads its corner's
extraction, given by the make file.

The abstract of the top carried the slices' TopMetal1 straps only at
their ends. The straps of each placed slice are now added to the supply
pins from the slice's abstract, and the check holds every strap against
the DEF and the slice's LEF.

The hand-off's LEF, written before the top was laid out again with the
narrower hub, was refused by the new comparison with the DEF (every west
pin 335.58 um lower in the DEF). It was written again by the same run.

The following table compares the hand-off before and after.

=================================  =========================  =========================
item                               before                     after
=================================  =========================  =========================
top views, extraction              nominal at every corner    the corner's own
top abstract, full-height straps   5 VDD, 6 VSS (hub only)    165 VDD, 166 VSS
arcs against the layout            not compared               4,023, within 0.010 ns
slice view against sign-off        not compared               within 0.0005 ns
GDS against the DEFs               not compared               26 SRAMs, 4 slices
pin files                          no order column            order column, checked
memory list                        no kit version             kit version, checked
=================================  =========================  =========================

3 Figures
=========

The following table gives the largest difference between a view's arcs
and its layout's timing, from ``build/handoff/check.txt``.

==================  =====  ===========================  ====================================
view                arcs   largest difference (ns)      arc
==================  =====  ===========================  ====================================
bdu_slow.lib        468    +0.00687                     clk to det_data[27], clock to output
bdu_typ.lib         468    +0.00310                     clk to scan_out[1], clock to output
bdu_fast.lib        468    +0.00357                     pclk to apb_paddr[0], setup
bdu_slice_slow.lib  873    +0.00339                     clk to scan_out[0], clock to output
bdu_slice_typ.lib   873    +0.00170                     clk to res_out_valid, clock to output
bdu_slice_fast.lib  873    +0.00149                     clk to res_out_data[60], clock to output
==================  =====  ===========================  ====================================

The slice's slow view has a minimum period of 7.88607 ns, which leaves
0.11393 ns of setup slack at 8 ns. Its sign-off run recorded 0.114411 ns.

Lines from the report::

    bdu_slice_slow.lib: 873 arcs compared with the layout, tolerance 0.010 ns
      sign-off       setup slack 0.11441 ns, view 0.11393 ns (-0.00048, tolerance 0.005)
      VDD  u_slice0   40 straps, pitch 36.48 um
    bdu: 26 SRAMs in the GDS (1 RM_IHPSG13_1P_256x32_c2_bm_bist, 9 RM_IHPSG13_1P_256x64_c2_bm_bist,
         8 RM_IHPSG13_1P_512x64_c2_bm_bist, 8 RM_IHPSG13_1P_64x64_c2_bm_bist), 26 in the DEFs

4 Bad inputs
============

Eight cases were added to ``tests/cases/handoff`` for the new checks:
a moved LEF pin, a LEF without VDD shapes, a minimum period 10 ns longer
in the top's and in the slice's slow view, a fast view without its marks,
a pin file with two rows swapped, a memory list naming the withdrawn
shape and a top GDS replaced by the slice's. Each check was first seen to
fail on a real bad input during the work: the top's views from the
nominal extraction (arcs up to 0.54 ns off), the LEF written before the
top was laid out again (240 pins refused), the views before their marks,
and the merged GDS before repeated shapes were counted once (242 cells
of the slice refused).

``make handoff-check-bad`` was then run on the hand-off of the final
layouts. Its first run stopped at ``gds_wrong_cell``: the GDS check ended
as unable to run on a GDS without the cell ``bdu``, and the make macro
around it, under the Makefile's ``-e`` shell, dropped the result of any
GDS check that exits with a miss. The script now reports a readable GDS
without the level's cell as a miss, and the macro keeps the exit status.
The second run refused every case with the miss that it names, among
them:

.. code-block:: text

   gds_wrong_cell: refused, MISS bdu.gds: top cells bdu_slice, not bdu alone
   lef_no_supply_pin: refused, MISS bdu.lef: LEF: supply VDD lacks TopMetal1
   lib_no_mark: refused, MISS bdu_fast.lib: no mark 'rests on: abstract bdu_slice_fast
   lib_slice_signoff: refused, MISS bdu_slice_slow.lib: minimum period leaves
   memlist_withdrawn: refused, MISS memlist: the withdrawn shape
   pins_order: refused, MISS pins_beamformer.csv: order is not 1 to
   no_ports: refused, a missing RTL port list stops the check

The pin-order check refused its three bad DEFs and a missing DEF in the
same run.

5 Picture
=========

``runs/bdu_strip.png`` is generated by ``scripts/strip_picture.py``
through ``make strip-picture`` from the merged GDS of the hand-off. It
shows the whole strip above and the hub with the first slice, 3.35 times
larger, below it.

6 Not checked
=============

Arcs from ``rst_n`` and ``presetn`` are not compared, because their
paths are bounded by a max-delay exception. Clock-tree, pulse-width and
transition tables of the views are not compared, nor any table entry
other than the first. The sign-off comparison uses the slice's worst
setup slack, so it holds only while that path lies inside the slice.
``runs/signoff.csv`` carries no hash of the layout it was read from.
The obstruction on TopMetal1 covers the supply pins as well, as
``write_abstract_lef`` writes it.

The stream-out adds every merged GDS to cells of the same name, so the
kit's SRAM sub-cells and the router's via cells hold each shape two to
four times (for example ``VIA_Via1_XY`` twice in the top, and
``RM_IHPSG13_1P_WLDRV16X8`` with 254 placements against the kit's 86).
The repeats lie on each other, and the GDS check counts each distinct
shape once. The merge settings are left as they are.
