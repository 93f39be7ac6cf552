.. ======================================================================
.. density.rst : kit density rules and metal fill at both levels
.. ======================================================================

=============================================
Run record: density rules and metal fill
=============================================

1 Cause
=======

Both levels were signed off without the kit's density rules, and their
GDS held filler cells in the rows but no metal, Activ or GatPoly fill. The
density rules were run once at each level on those GDS files, with
``density = true`` in the level's ``[decks]``:

.. code-block:: text

   signoff run signoff/bdu_slice.toml --only drc -j 3 --out build/density/slice_before
   signoff run signoff/bdu.toml --only drc -j 2 --out build/density/top_before

Activ (36.28% slice, 35.31% strip) and GatPoly (19.71%, 19.89%) met their
global limits. Every metal missed its global minimum, and Metal2 to Metal5
also missed the 25% minimum of the 800 um windows. The slice's lines were:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 796 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (725.04, 551.88) in bdu_slice
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (725.04, 551.88) in bdu_slice
           fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/M3.j: 1 of ...     fail rule/M3Fil.h: 2 of ...
           fail rule/M4.j: 1 of ...     fail rule/M4Fil.h: 2 of ...
           fail rule/M5.j: 1 of ...     fail rule/M5Fil.h: 4 of ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The strip failed the same rules, with 25, 16, 17 and 26 windows on Metal2
to Metal5. The low windows lie over the logic columns of the slices, where
Metal2 carries 8 to 13% of wire and Metal5 about 4%, and over the hub.
The SRAM columns are dense on their own. TopMetal1 holds only the supply
straps, and nothing is drawn on TopMetal2, which the integration
datasheet (section 4) leaves to the chip.

2 Fix
=====

A fill script (``scripts/metal_fill.py``, make macro ``metal_fill`` in
``flow/fill.mk``) adds floating fill to a final GDS after its DEF is
written, in the design's top cell on the kit's filler datatype 22. The
slice's final stage calls it, and the top's final stage is to call it in
the same way, with the slices and SRAMs kept out. Metal1 to Metal5 take
the free area at 0.45 um from every drawn, pin and nofill shape, cut into
pieces of 1 to 4.5 um. TopMetal1 takes squares of 9.5 and 5 um at 3.1 um
from its straps. Macro outlines (1 um, TopMetal1 3.5 um) and the die edge
(2 um, TopMetal1 5 um) are kept clear. The physical design of the slice,
section 6.8, gives the settings.

A first trial also filled TopMetal2 and passed every density rule at the
slice. That fill was dropped, because the chip routes and feeds the supply
on TopMetal2 anywhere over the block, and a fill there would take that
layer from it. The global TopMetal2 minimum therefore fails at both levels
and is left to the chip's own TopMetal2.

The first trial at the top, where the kit's extra rules run outside the
slices, found fill pieces that broke the filler width (M2Fil.a1 to
M5Fil.a1, 232 markers) and spacing (M1Fil.b to M5Fil.b, 100 markers). The
opening to 1 um had left necks between two inner corners lying diagonally
closer than 1 um, and notches below 0.42 um. The slice's fill had the same
kind of pieces, which its own run does not see because the extra rules are
left out over 10,000 cells. The script now cuts such necks and notches
out, opens the pieces again and drops a piece that still has a fault. It
then checks the whole fill of each layer against the kit's filler width
and spacing and stops on a fault.

3 Result
========

The slice's final stage was rebuilt with the fill (``make final-slice``,
1 min 3 s with three threads, 28 s of it for the fill). The DEF, netlist
and SDC came out byte-identical to the unfilled stage, and the final
timing is unchanged (+0.114 ns setup at slow, +0.089 ns hold at fast, from
the flow's report). The rebuilt GDS was run with density on:

.. code-block:: text

   signoff run build/density/trial/bdu_slice.toml --only drc,lvs -j 1 --out build/density/slice_final

   PASS  lvs          12 of 12 items passed, 866 s
   FAIL  drc          3 of 4 items passed, 1378 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (725.04, 551.88) in bdu_slice

The trial configuration is the committed one with ``density = true``. No
fill spacing or width rule of the main deck fired.

The following table gives the slice's global densities from the density
deck's own report, before and after the fill, and the number of failing
800 um windows.

===========  ===========  ===========  ==========  =========
layer        limits (%)   before (%)   after (%)   windows
                                                   failing
===========  ===========  ===========  ==========  =========
Activ        35 to 55     36.28        36.28       0, 0
GatPoly      15 or more   19.71        19.71       \-
Metal1       35 to 60     33.66        42.40       0, 0
Metal2       35 to 60     19.66        38.11       4, 0
Metal3       35 to 60     24.57        36.49       2, 0
Metal4       35 to 60     22.75        48.53       2, 0
Metal5       35 to 60     18.60        38.86       4, 0
TopMetal1    25 to 70     18.36        31.50       \-
TopMetal2    25 to 70     0.00         0.00        \-
===========  ===========  ===========  ==========  =========

At the top, the fill was tried on the strip as it stood before its
rebuild, with the filled slice merged in and the top's own fill added by
the same script (``--macro 'RM_IHPSG13_*' --macro bdu_slice --block``,
14 s at three threads), in ``build/density/top_trial``. The slice in that
trial still carried the dropped TopMetal2 fill, so its TopMetal2 figure
stands for no real layout. Without that fill the strip holds nothing on
TopMetal2.

===========  ===========  ===========  ==================  =========
layer        limits (%)   before (%)   after, trial (%)    windows
                                                           failing
===========  ===========  ===========  ==================  =========
Activ        35 to 55     35.31        35.31               0, 0
GatPoly      15 or more   19.89        19.89               \-
Metal1       35 to 60     32.34        42.92               0, 0
Metal2       35 to 60     18.79        39.94               25, 0
Metal3       35 to 60     23.29        38.27               16, 0
Metal4       35 to 60     21.79        49.49               17, 0
Metal5       35 to 60     17.11        40.25               26, 0
TopMetal1    25 to 70     18.17        31.50               \-
TopMetal2    25 to 70     0.00         (27.22)             \-
===========  ===========  ===========  ==================  =========

In that trial (``top_trial3``) no density rule and no filler rule of the
main or extra rules fired. The run still failed, because the strip was
rebuilt while it ran and its database no longer matched the trial GDS:

.. code-block:: text

   FAIL  drc          1 of 3 items passed, 1436 s
           fail gds/wires: 75680 shapes of the database are missing from the GDS: ...
           fail gds/cells: 33730 cells differ between the GDS and the database: ...

Its extra rules also gave one minimum-area marker each on Metal2, Metal3
and Metal5 (M2.d, M3.d, M5.d), on wire ends within 2.5 um inside the west
edge of slice 0. They lie on no fill layer, were not seen on the strip
before the fill, and may come from the changed database. They were not
traced further, and the rebuilt strip was not tried.

4 Runs and open items
=====================

The following table gives every run of this record.

=========================================  ==========  ======================  ==========
run (output folder under build/density)    level       result                  duration
=========================================  ==========  ======================  ==========
``slice_before``, drc, -j 3                bdu_slice   FAIL, 11 density rules  13 min 17 s
``top_before``, drc, -j 2                  bdu         FAIL, 11 density rules  50 min 21 s
``slice_trial1``, drc and lvs, -j 1        bdu_slice   PASS, PASS              24 min 5 s
``slice_after``, drc and lvs, -j 3         bdu_slice   FAIL (TM2.c), PASS      13 min 42 s
``top_trial2``, drc, -j 3                  bdu         FAIL, 9 filler rules    23 min 5 s
``slice_final``, drc and lvs, -j 1         bdu_slice   FAIL (TM2.c), PASS      22 min 59 s
``top_trial3``, drc, -j 2                  bdu         FAIL, database changed  23 min 57 s
``top_final``, drc, -j 2                   bdu         FAIL (TM2.c)            23 min 54 s
=========================================  ==========  ======================  ==========

The density deck runs on one thread beside the other decks. It took
390 s of the slice's run and 2,284 s of the strip's, which makes it the
longest deck at the top.

The trial runs read their own copies of the configuration in
``build/density/trial``, which differ only in ``density = true``, the GDS
paths and, at the top, the slice's passing run (that of
``slice_trial1``). ``slice_trial1`` checked a slice GDS that also had
TopMetal2 fill, and ``slice_after`` and ``top_trial2`` the fill before
necks and notches were cut out.

Open and unchecked:

1. The global TopMetal2 minimum (TM2.c) fails at both levels. The
   configurations keep density off, since their runs would otherwise fail.
2. The slice's whole sign-off was rerun on the filled GDS (``signoff run
   signoff/bdu_slice.toml -j 4 --record``) and passed, and the top's whole
   run took the slice as a black box on its strength.
3. The fill's coupling is in no timing figure, because sign-off extracts
   from the DEF. On Metal1 to Metal5 it stands 0.45 um from signal wires.
4. The kit's extra rules were not run at the slice (over 10,000 cells).
   The slice fill's minimum width and spacing are checked by the fill
   script alone. That check was seen to fail once, by hand, on a fill made
   with 0.2 um between pieces (exit 1, one Metal1 spacing fault), and no
   make target repeats it.
5. No Activ or GatPoly fill is drawn. Both met their global limits in
   ``top_final`` on the narrowed strip, where the strip before it read
   35.31% of Activ against a minimum of 35%.
6. The top's final stage now fills the strip outside the slices and
   SRAMs. ``top_final`` ran the density rules once on that GDS, with the
   slice as a black box on its passing whole run, and only the global
   TopMetal2 minimum failed:

   .. code-block:: text

      FAIL  drc          3 of 4 items passed, 1433 s
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (3136.32, 565.11) in bdu
