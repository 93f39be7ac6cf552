.. ======================================================================
.. interface_bounds.rst : bounds and edge cases of the interface
.. ======================================================================

==================================================
Run record: bounds and edge cases of the interface
==================================================

Cause
=====

The specification and the interface specification left some outcomes at
the ports unsaid or stated them too narrowly: the APB side around a core
reset, the edge at which a release can be taken, the first ping number,
a lost ping, the payload of a dropped record, a configuration write that
ends with ``apb_pslverr``, the records lost at a core reset, a ping with
some beams short of 16 samples, the readout rate, the coherence of
identical halves, the SRAMs' test access, and no bound on a core access
or on a ping's first record. The design was left as it is. This record
gives how each figure now in the documents was found. The RTL read is
that of commit ``8431869``.

Figures read from the RTL
=========================

The ``pclk`` side sees the core through the hub's four-stage reset
synchronizer and a two-stage synchronizer into ``pclk`` (``core_up``).
``rst_n`` falls asynchronously into the four-stage synchronizer, so
``core_up`` falls 2 or 3 ``pclk`` edges after ``rst_n``. An access whose
setup phase ends while ``core_up`` is still high is queued, and ends with
``apb_pslverr`` = 1 at the edge after ``core_up`` is seen low: 1 to 3
wait states. After ``rst_n`` rises, ``core_up`` rises at most 5 ``clk``
edges (4 stages, one more for a release taken late) and 3 ``pclk`` edges
later, 100 ns at 8.0 ns and 20 ns (96.4 ns at 7.27 ns).

The first ping number is the count of ``det_last`` records taken since
the core reset (``ping_number`` in ``bdu_detbuf``), so it starts at 0 and
a lost ping takes none. A lost ping adds ``ping_lost << 8`` to the
dropped detection records. A dropped record leaves the slice with
``pos``, ``qmax``, ``found`` and ``count`` forced to 0, and the hub gives
range 0 and ``weak``, ``clamped`` and ``uncalibrated`` 0 because
``found`` is 0. A configuration write updates the ``pclk`` register in
the cycle in which its request is raised, before the core answers, so a
core reset after that ends the access with ``apb_pslverr`` = 1 and the
resend takes the new value to the core.

A lost ping
-----------

The hub and the slices each count the owed pings, the hub from the
broadcast end of the ping (``bc_end``, edge A + 1 or A + 2 for a closing
pair accepted at edge A) and the slices from ``end_event``, 50 cycles
later at K = 8 (6 cycles of marks, 1 cycle, then the end-of-ping delay
of 35 + K cycles). A permit toggled at edge P starts the hub's next
service in the cycle after P and the slices' walk 7 or 8 cycles after
P. With 255 pings owed, the hub counts a ping as lost when its end comes
before the cycle after P, and the slices when ``end_event`` comes before
their walk starts, that is for an end up to 43 cycles before P. A ping
whose ``bc_end`` falls from 43 cycles to 1 cycle before P is therefore
counted as lost by the hub, which adds 256 to ``DROPS``, and kept by the
slices, which later send it with every record dropped and counted once
more. The hub's count of owed pings then runs one below the slices' until
the stall has drained. The window lies inside the 64 cycles that the
specification gives. This follows from reading the RTL and was not seen
in a run, since it needs a stall of more than 2 million cycles.

Core access wait states
-----------------------

A core access raises its request at the first ``pclk`` edge after its
setup phase (or after the resend's handshake). The core's copy of the
request passes two ``clk`` stages, fires one edge later and commits two
edges after that, so the acknowledge rises 5 ``clk`` edges after the
edge that captured the request. A ``CALIB`` access takes 3 more edges in
the table and waits up to 2 more for the readout, which reads the table
in at most two cycles in a row. The acknowledge passes two ``pclk``
stages, the request drops at the next edge, the access completes after
three more edges (``check_age``), and the transfer ends at the edge
after ``apb_pready`` rises. Each synchronizer is allowed one extra cycle.

The following table gives the bounds.

=====================================  ===============
case                                   wait states
=====================================  ===============
``CONTROL``, ``GATE``, ``THRESHOLD``,  at most 10
counters
``CALIB``                              at most 12
``CALIB``, waiting for a resend        at most 22
after ``rst_n``
``CALIB``, waiting for a resend        at most 24
after ``presetn`` (request held
two edges)
=====================================  ===============

The bounds are the same at 7.27 ns and 8.0 ns, because every ``clk``
part fits the same whole ``pclk`` cycles. Without the extra
synchronizer cycles the ``CALIB`` bound is 11. The interface
specification gives 12 and 24.

A ping's first record
=====================

The time from a ping's last pair to its first record has fixed parts and
one part that depends on the next ping. The end reaches the walk
``end_event`` at most 52 cycles after the last pair at K = 8 (the odd
phase hold included), the walk starts at most one cycle later when that
cycle holds a state write, and the first record leaves 5 cycles after the
256th record reaches the hub. Between them the four walks send their 64
records each through the result chain, whose west stage passes at most
one record a cycle, and the next ping's state reads and writes take
cycles from the walks.

The part in between was measured with the ping gap test of the top level
(``tb/unit/ping_gap_tb.sv``) at K = 8, with ``det_ready`` high and the
monitor off, for the second ping's first pair accepted 2 to 200 cycles
after the first ping's last pair, at both phases of the first ping
(``+start_delay`` 0 and 1), and for later starts up to 9,000 cycles
(250 to 2,000 in steps of 50, 4,000 and 9,000 at the even phase, 400,
1,000 and 9,000 at the odd one), 439 runs with the second ping at one
pair every 2 cycles. A further 944 runs sent the second ping's pairs 3 to
10 cycles apart (``+interval``), for starts of 2 to 60 cycles at both
phases. Every run passed its record checks.

The following table gives the sweep.

====================  ===============  ===================
first ping's phase    runs             cycles, last pair
                                       to first record
====================  ===============  ===================
even start            237              343 to 351
odd start             202              344 to 352
both, slower pairs    944              341 to 349
====================  ===============  ===================

A second ping that starts 300 cycles or more after the first one's last
pair gives 345 cycles at the even phase and 346 at the odd one. The
interface specification gives 360 cycles, which leaves 8 cycles for
patterns of the next ping's pairs that the sweeps do not hold. This bound
is measured, not proved, and it holds for both grades because their RTL
is the same. With the monitor on, monitor records take cycles in the
chain and at the output, which the bound leaves out.

Not run
=======

No new test was written for these points. The lost-ping window, the
wait-state bounds with synchronizer delays and the ``apb_pslverr`` cases
around a reset are derived from the RTL and were not run.
