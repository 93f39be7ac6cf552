.. ======================================================================
.. slice_route.rst : slice clock tree, routing and first sign-off timing
.. ======================================================================

=========================================
Run record: slice clock tree and routing
=========================================

The slice was taken from its placed database through the clock tree,
repair, global and detailed routing, antenna repair, fill and GDS. The
whole chain takes about 1.5 minutes at 6 threads and repeats byte for
byte.

1. SRAM clock lead. On a trial tree the SRAMs were already 0.53 to 0.89 ns
   ahead of the registers. Forcing the planned 0.3 ns lead needed 404 hold
   endpoints mended with 390 delay cells and left the window-bank read
   0.70 ns; keeping the tree's lead needed 100 endpoints and 107 cells and
   left 1.08 ns. The stage now holds every SRAM between 0.50 and 0.90 ns
   ahead at slow (upper bound from the 64x64 control-pin setup, 1.12 ns)
   and fails outside that window (seen failing with 0.05 to 0.10).
2. Shift-mode hold. Only ``scan_en`` is left free in the repair pass.
   Freeing ``test_mode`` too put the reset bypass under the functional
   reset bound, which then failed by 3.43 ns and which no mode times.
3. Port buffers and capacitance. The first sign-off timing run failed two
   port-buffer items (placement had taken the buffer off three
   port-to-port bits of ``bc_in_valid``) and one capacitance item
   (301 fF against 300 fF). A buffer is put back on each port-to-port bit
   after the tree, and repair runs with a 10% slew and capacitance margin.
4. Feed-through constraint. Sign-off then failed setup on 133 of 219 output
   endpoints by up to 1.53 ns at slow (``cfg_in_gate_start[7]`` to
   ``cfg_out_gate_start[7]``). After the tree the input delay counts from
   the registers' mean clock arrival (about 1.6 ns), while the
   port-to-port max delay added no latency to the required time. The max
   delay was removed; the port budgets of 4.0 ns in and 2.7 ns out leave the
   arc 1.06 ns, which that layout met by 0.34 ns.

The table gives the figures of the run before the constraint fix (func
mode, slow unless marked; one extraction with the flow's RC rules).

=========================================  ========  ==========  ============  ==========
figure                                     placed    tree        global route  final
=========================================  ========  ==========  ============  ==========
setup, register to register (ns)           0.15      0.634       0.638         0.301
setup, port to port (ns)                   0.12      -1.545      -1.295        -1.396
hold slow (ns)                             \-        0.200       0.174         0.173
hold fast (ns)                             \-        0.100       0.034         0.040
area (um2)                                 \-        1,245,001   1,251,497     1,251,535
utilization                                \-        79%         79%           79%
router violations / antenna violations     \-        \-          \-            0 / 0
=========================================  ========  ==========  ============  ==========

Global route had 754 tracks over the adjusted capacity on 736 gcell edges
and no edge short of real tracks (tightest 115% over window bank 1's pin
edge). The flow's own IR estimate read 0.52% on VDD and 0.64% on VSS.

After the constraint fix the flow re-ran from synthesis, and the new
netlist missed setup by 0.382 ns on ``u_detect.update`` to
``u_detect.hold_offset[18]`` (about 40 cells in one cycle, ending in a
weak gate on a long wire), with two feed-throughs at -0.163 ns and
-0.088 ns (a weak output buffer, and a hold delay cell on a feed-through
input). That run's figures stand in the run table; the fix of the detector's
path is the next run.

Not run on these layouts: DRC, LVS, the power and IR checks of the sign-off
command, metal density fill.
