.. ======================================================================
.. top_route.rst : top clock tree, routing and sign-off timing
.. ======================================================================

=======================================
Run record: top clock tree and routing
=======================================

The top was taken from placement to GDS on the slice's views from its
final database, and its GDS holds the slices' and the hub SRAMs' GDS.

1. The stock tree builder moved the clock mux 2 mm east, built 45 levels,
   and left 0.78 ns of slew at a register and 1.2 ns of skew. The top now
   has its own trunk: 19 ``sg13g2_buf_16`` from the core clock mux down to
   the south channel, east on Metal5 to the middle of the strip and split
   twice, so every slice clock pin sees the same cells and wire. The tree
   builder then balances the hub against the trunk and the slices'
   insertion delay.
2. Views from the placed slice showed a 1.96 pF clock pin and no insertion
   delay, which gave 0.78 ns of slew at the slice pins. Views from the final
   slice (24 fF, 0.67 to 1.66 ns insertion) fixed it.
3. Shift-mode hold at fast was +0.003 ns (``presetn`` into the APB reset
   synchronizer) with 130 endpoints under the margin. A separate hold pass
   with the shift constraints (about 70 cells) brought it to +0.101 ns.
4. The placement estimate priced the Metal5 trunk slower than routing and
   left the slices 0.30 ns early at global route; a trim step adds one
   buffer, and after extraction the slices' registers sit 0.18 ns ahead of
   the hub's at slow and within 0.02 ns at fast.
5. The slices have no antenna values in their abstract: a diode sits beside
   each of the 236 slice inputs that the top drives and each of the 86 top
   gates that a slice drives. Global route found 4 antenna violations,
   repaired with a 30% margin; detailed route left none.

The table gives the figures at each stage (func, slow unless marked).

==================  ==============  ========  =========  ===========  ============  ===========
stage               setup WNS/TNS   hold      hold fast  shift hold   cell area     rows used
                                    slow                 slow / fast  (um2)
==================  ==============  ========  =========  ===========  ============  ===========
placed              +0.363 / 0      -0.598    \-         \-           90,637        14.0%
clock tree          +0.058 / 0      +0.260    +0.092     +0.238 /     98,023        15.1%
                                                         +0.100
global route        +0.096 / 0      +0.258    +0.087     +0.256 /     102,597       15.8%
                                                         +0.082
final, extracted    +0.142 / 0      +0.261    +0.076     +0.244 /     102,597       15.8%
                                                         +0.074
==================  ==============  ========  =========  ===========  ============  ===========

Global route had no overflow; detailed route left 0 violations and no
wire on TopMetal2. The sign-off command's slack, electrical and clock
checks on the final layout (``--only slack,electrical,clocks``) passed
every top path (setup +0.136 ns, hold +0.048 ns, clock slew 62 ps at
typical, port skew at most 0.17 ns). Slack failed only ``min_period`` on
the slices' clock pins by 0.38 ns: the slice view carries the slice's own
8.38 ns minimum period (see ``slice_route.rst``).

Not run on this layout: DRC, LVS, antenna, power and IR checks of the
sign-off command, the stricter antenna deck for the slice-boundary
diodes, metal density fill.
