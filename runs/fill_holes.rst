.. ======================================================================
.. fill_holes.rst : metal fill with holes at every level
.. ======================================================================

=================================
Run record: fill pieces with holes
=================================

Cause
=====

The fill script cuts the free area of each tile into pieces and, in
releases 1.0 to 1.3, kept each piece as its outline alone. Where a piece
surrounded a wire, the piece's hole was filled, so filler metal lay over
the wire and merged into it. LVS, extraction, timing and the antenna
check read none of it. In the 137.5 MHz grade's first slice one such
piece joined two nets, which LVS found. In the six earlier levels every
such piece covers a single wire, so their LVS passed.

Fix
===

The fill stage now keeps the holes of its pieces at every level and stops
with an error if any piece still lies over wiring or a cell. The option
that kept the outline alone is gone, so every GDS that the checkout
builds is filled the same way.

Comparison
==========

Each of the six earlier levels was rebuilt from commit ``66a7206`` in the
working build, which reran only the fill and the GDS merge, and its GDS
was compared layer by layer with the same level's GDS from commit
``3e907a7`` (``make fill-compare``, script ``scripts/compare_gds_layers.py``).
The comparison takes every cell by name, its instances, and on each
layer and datatype its shapes. The following table gives the pieces that
changed. A changed piece is the same outline with a hole added, so it
counts once in each file.

======================  =========  ========  ========  ========  ========  ====================
level                   cells      Metal2    Metal3    Metal4    Metal5    other layers and
                        compared   10/22     30/22     50/22     67/22     datatypes
======================  =========  ========  ========  ========  ========  ====================
``bdu_slice``           373        32        3         20        0         39 unchanged
``bdu``                 400        37        5         21        1         38 unchanged
``bdu_eco``             400        37        5         21        1         38 unchanged
``bdu_slice_spares``    375        32        3         20        0         39 unchanged
``bdu_spares``          402        37        5         21        1         38 unchanged
``bdu_metal_eco``       402        37        5         21        1         38 unchanged
======================  =========  ========  ========  ========  ========  ====================

At the top levels 32, 3 and 20 of the pieces lie in the slice cell and 9
in the top cell (5, 2, 1 and 1). No cell's instances changed, and no
drawing, pin, label or via shape changed at any level. A line of the
top's report::

   cells: 402 and 402, 402 in both, 0 with changed instances
   COMPARE PASS: differences on 10/22, 126/22, 30/22, 50/22, 67/22, 8/22 alone

The comparison refuses a copy of the slice's GDS with one Metal2 wire
moved by 0.1 um (``make fill-compare-bad``)::

   FAULT 10/0: 1 shapes in the first file alone, 1 in the second alone

The new GDS hashes (first eight hex digits of SHA-256) are ``35fb5c63``
(``bdu_slice``), ``002f9d8a`` (``bdu``), ``441255ff`` (``bdu_eco``),
``d8536f3a`` (``bdu_slice_spares``), ``6dddb11f`` (``bdu_spares``) and
``308f371f`` (``bdu_metal_eco``), against ``157a2196``, ``a8f19abf``,
``ab1d15c3``, ``d3ee45c8``, ``02ee9460`` and ``db6f3a56`` before.

Mask list of release 1.3
========================

The mask list of release 1.3 against release 1.2 was made again from the
rebuilt GDS of both levels. It is equal to the earlier one, line for
line: the masks that differ are Metal1, Metal2, Metal3, Via1 and Via2, all
of them allowed. The fill changed alike in both releases, so it adds no
mask to the list.

Not checked here
================

``make fill-compare`` needs the GDS from before the change in
``build/gds_before`` and so cannot run from a clean clone. The density
checks stay left out, as in the record of density and metal fill. The
sign-off DRC and LVS of the rebuilt GDS are those of the whole runs in
the release record of release 1.4.
