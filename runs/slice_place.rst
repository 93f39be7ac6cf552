.. ======================================================================
.. slice_place.rst : slice floorplan and placement runs
.. ======================================================================

==================================
Run record: slice floorplan, place
==================================

The slice was first placed on a stand-in netlist of the same ports and
SRAMs, then on the real RTL (37,558 cells). Each change below was made after
reading the placed result at the slow corner in func mode.

1. The logic bands between the SRAM pairs stayed empty. The macro placement
   had soft-blocked the whole band height, so the cells that read the SRAMs
   sat in the logic column and their nets crossed the macros. The band
   blockages were removed.
2. At a TopMetal1 strap pitch of 72.96 um the west rows of the logic column
   dropped 3.9% (estimate at placement, default activity). The pitch was
   halved to 36.48 um with the first strap at the west edge. The drop then
   read 0.91% on VDD and 0.95% on VSS against the level's 1.5%.
3. Metal4-to-Metal5 power vias failed on SRAMs placed off the track grid.
   Macro heights are snapped to the 0.42 um grid.
4. Metal5 straps across the logic column made the grid generator fail
   against the Metal1 rails. Metal5 runs over the SRAMs only.
5. Fencing the SRAM-reading registers into their bands was tried and made
   both congestion and timing worse, so it was dropped.
6. The real RTL needed a wider outline than the plan's 1,250 um. The outline
   is set from the synthesized cell area: 1,450.08 x 1,103.76 um.

The table gives the placed figures of the final run (real RTL, before timing
repair, ideal clocks).

====================================  ==========================
figure                                value
====================================  ==========================
setup WNS / TNS (slow, func)          +0.12 ns / 0
worst path                            ``cfg_in`` to ``cfg_out`` feed-through,
                                      0.88 ns against its 1.00 ns arc
worst register path                   window bank 0 read into
                                      ``u_window.read_q`` (+0.15 ns)
utilization (rows, start / placed)    63.7% / 66.8%
trial global route                    417 gcell edges over the adjusted
                                      capacity by 432 tracks in all
static IR drop (estimate)             0.91% VDD, 0.95% VSS
scan                                  8 chains of 545 to 546 flops
====================================  ==========================

Not run at this stage: the clock tree, hold, the fast corner, shift mode and
timing repair. The 512x64 read leaves 0.15 ns before the tree, which the
clock tree must improve by clocking the SRAMs early.
