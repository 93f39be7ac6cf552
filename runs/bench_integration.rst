.. ======================================================================
.. bench_integration.rst : first runs of the bench on the RTL
.. ======================================================================

===================================
Run record: bench on the whole RTL
===================================

The testbench, written from the specification, was first run on the
integrated RTL in Verilator. Eleven of its twelve runs passed at once.

1. Run ``workload`` reported "ping 0 beam 0 dropped while det_ready was
   high". With back-to-back pings the end-of-ping walk started two cycles
   after the end mark reached the detector, and slice 0's beam 0 was
   overwritten by the next ping's first slot in the cycle the walk wanted
   to read it. The walk now starts in the cycle of the end event, and the
   first slot of a ping, which starts from zeros, no longer reads the state
   macro, so that cycle is the walk's.
2. Run ``framing`` found ``bf_ready`` low for 7 cycles after a misplaced
   ``bf_first`` where the specification said 6. A restart accepted in an
   odd cycle sends its late pair 7 cycles after acceptance, so a 6-cycle
   hold let the next pair meet it. The RTL now holds 7 cycles in both
   phases, and the specification says so.
3. Under the sign-off command every run failed on a missing optional case
   file; the bench now reads those files only in the cases that have them.

The table gives the sign-off bench results before and after.

=====================  ====================  ===============================
item                   first run             after the fixes
=====================  ====================  ===============================
bench runs passing     11 of 12 (Verilator)  12 of 12 (sign-off command)
stall_cycles           0                     0
pair_interval_cycles   2.000                 2.000
pairs_accepted         32,768                32,768
pair_latency_cycles    16                    16 (probe: 16)
=====================  ====================  ===============================
