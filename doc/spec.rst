.. ======================================================================
.. spec.rst : Spirula-BDU specification
.. ======================================================================

==============================
Spirula-BDU specification
==============================

1 Design
========

Spirula-BDU is the split-aperture bottom detector of a multibeam sonar
receiver. It accepts one beam sample pair every 2 cycles of the 125 MHz
core clock, which serves 256 beams at 244.14 kS/s. A pair holds 16-bit I
and Q of the port half and of the starboard half of the array. For every
beam the block forms the complex cross-correlation of the two halves at K
lags over an 8-sample sliding window, turns the lag sums into magnitude,
phase, coherence and a sub-sample delay, and tracks the zero-delay
crossing along range. At the end of a ping it sends one calibrated
detection record per beam to the formatter.

The block has two levels. The hub (the top's own logic) receives the
beamformer stream, distributes pairs, calibrates and reorders the
detections and holds the APB registers. Four identical slices each serve
64 beams. Beam ``b`` is served by slice ``b mod 4`` as local beam
``b div 4``.

The following table lists the levels.

==============  ==============  =========  ==========================================
level           module          instances  content
==============  ==============  =========  ==========================================
``bdu``         ``bdu``         1          hub, 2 SRAMs, four ``bdu_slice``
``bdu_slice``   ``bdu_slice``   4          64-beam correlator and detector, 6 SRAMs
==============  ==============  =========  ==========================================

The number of lags K is the parameter ``LAGS`` of ``bdu_pkg``. It is 8.
Even values from 4 to 8 are supported; section 4 gives the parts of the
schedule that depend on it. The ports and registers are given in the
interface specification (Spirula-BDU interface specification).

2 Units
=======

The units are listed in data-flow order.

==================  =====  =============================================================
unit                level  function
==================  =====  =============================================================
``bdu_ingress``     bdu    accepts the stream, counts beam and sample, framing, broadcast
``bdu_calib``       bdu    256x32 calibration table, APB access to it
``bdu_detbuf``      bdu    256x64 detection buffer, readout in beam order, monitor bypass
``bdu_regs``        bdu    APB3 registers (pclk) and the crossings into the core domain
``bdu_clkrst``      bdu    test clock muxes and reset synchronizers
``slice_ctrl``      slice  slot sequencer, SRAM schedule, masking, broadcast feed-through
``slice_window``    slice  window buffer on two 512x64 banks
``slice_lanes``     slice  two complex multiply lanes and the new-minus-old difference
``slice_power``     slice  port and starboard power on the 64x64 power macro, ``Ps[l]``
``slice_sums``      slice  lag-sum read-modify-write on two 256x64 banks
``slice_vector``    slice  pipelined CORDIC vectoring, one lag per cycle
``slice_estimate``  slice  peak lag, interpolation, coherence and delay
``slice_detect``    slice  crossing detector, 64x64 state macro, end-of-ping walk
``slice_out``       slice  result chain stage
==================  =====  =============================================================

Library cells are used only through wrappers: ``sram_sp`` (every SRAM),
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_2),
``sync_2ff`` and ``reset_sync``.

3 Data flow
===========

3.1 Pairs and beams
-------------------

A pair is ``{p_i, p_q, s_i, s_q}`` (``bf_data[63:48]`` to ``bf_data[15:0]``),
each a 16-bit two's complement value. ``p[n]`` is the port sample and
``s[n]`` the starboard sample of sample index ``n`` of one beam, both as
complex numbers. The sample index counts from 0 at the ping start and has
16 bits.

3.2 Correlation
---------------

With ``r = n - K/2`` for the newest sample ``n``, the lag sum of lag ``l``
(``l = -K/2 .. K/2-1``) is

.. code-block:: text

   C[l] = sum over k = r-7 .. r of  t(p[k] * conj(s[k-l]))

where ``t()`` shifts the real and the imaginary part of the product right
by 4 bits each (arithmetic, toward minus infinity). With
``p = a + jb`` and ``s = c + jd`` the product is
``(a*c + b*d) + j(b*c - a*d)``. A sample with index below 0 is 0.

The powers of the same window are

.. code-block:: text

   Pp    = sum over k = r-7 .. r of  u(p[k])
   Ps[l] = sum over k = r-7 .. r of  u(s[k-l])

with ``u(x) = (re(x)^2 + im(x)^2) >> 3``. ``Ps`` without an index is
``Ps[0]``. A lag sum part lies in ``[-2^30, 2^30]`` and fits 32 bits
signed. A power is at most ``2^31`` and fits 32 bits unsigned, so one
64-bit word holds one complex lag sum (``{re, im}``) or both powers
(``{Pp, Ps}``).

Each slot adds the new product at ``k = r`` and subtracts the old one at
``k = r - 8``. Because the same truncated value is added and later
subtracted, the running sums equal the window sums above exactly. In the
first slot of a beam in a ping (``n = 0``) the words read from the sum
banks and from the power macro are taken as 0, so that nothing from a
previous ping or from the power-up contents of an SRAM reaches a result.

3.3 Window buffer
-----------------

Pair ``m`` of local beam ``b`` is stored in window bank ``m[3]`` at address
``{b, m[2:0]}``. A pair read from the window with sample index below 0
(``m < 0``, that is ``n - m > n``) is replaced by 0.

3.4 Lag order
-------------

The lags of a slot are processed one per cycle in this order of the
position ``c = 0 .. K-1``:

.. code-block:: text

   l(c) = c            for c < K/2
   l(c) = c - K        for c >= K/2

At K = 8 the order is 0, 1, 2, 3, -4, -3, -2, -1. The parity of ``l(c)``
equals the parity of ``c``, so consecutive lags alternate between the two
sum banks. Lag ``l(c)`` of local beam ``b`` is held in sum bank ``c[0]`` at
address ``{b, c[2:1]}``.

In position ``c`` the window supplies the new-side pair ``n - K/2 - l(c)``
and the old-side pair ``n - K/2 - l(c) - 8``. They are 8 apart, so they
lie in opposite banks and each bank is read once. In position ``c = K/2``
the new-side pair is ``n`` itself, which is taken from the input register
and written into its bank in that cycle. A slot therefore reads ``2K - 1``
words and writes one. Position 0 also supplies ``p[r]`` and ``p[r-8]``,
which are held for the rest of the slot.

3.5 Lanes
---------

Lane A multiplies the operands of bank 0 and lane B those of bank 1: the
starboard sample read from the bank and the port sample that belongs with
it (``p[r]`` for the new side, ``p[r-8]`` for the old side). The bank that
holds the new side only chooses the sign of ``A - B`` after the
multipliers. The difference ``t(new) - t(old)`` is then added to the lag
sum read from the sum bank.

3.6 Powers
----------

The power word of local beam ``b`` is at address ``b`` of the power macro.
In position 0 of each slot, ``u(p[r]) - u(p[r-8])`` is added to ``Pp`` and
``u(s[r]) - u(s[r-8])`` to ``Ps``. ``Ps[l]`` for the other lags is formed
from ``Ps`` and the squared starboard samples of the slot's pairs, by the
definition in 3.2.

4 Slot schedule and latency
===========================

4.1 Phase rule
--------------

``bdu_ingress`` keeps a free-running phase bit. A pair accepted in an even
cycle is broadcast in the next cycle; a pair accepted in an odd cycle is
held for one cycle first. Every slot therefore starts an even number of
cycles after the previous one. Two slots of one slice start at least 8
cycles apart. Both rules are asserted in the RTL.

4.2 Schedule
------------

The table gives the clock edge at which each step of a slot happens,
counted from the edge ``S`` at which the slice's input register takes the
pair, for position ``c``.

========================================================  ================
step                                                      edge
========================================================  ================
input register                                            ``S``
window read of position ``c`` (SRAM clock edge)           ``S + 1 + c``
window output registers                                   ``S + 2 + c``
multiply, stage 1 and stage 2                             ``S + 3 + c``, ``S + 4 + c``
sum read (SRAM clock edge)                                ``S + 4 + c``
sum output register and signed difference                 ``S + 5 + c``
add register (the lag stream, section 4.4)                ``S + 6 + c``
sum write                                                 ``S + 7 + c``
========================================================  ================

The read-modify-write distance of a sum bank is 3 cycles. Since it is odd
and slots start on even edges, a write never falls in a cycle in which its
bank is read.

4.3 Latency
-----------

The bound is 18 cycles from the edge at which ``bf_valid`` and ``bf_ready``
are both high (acceptance, edge 0) to the write of the pair's last lag
sum. The table counts the edges for a pair accepted in an odd cycle, the
worst case.

=============================================  ======
step                                           edge
=============================================  ======
pair captured by ``bdu_ingress``               0
phase hold (odd cycle only)                    1
broadcast into the slice input register (S)    2
write of the lag in position 0                 9
write of the lag in position K-1               8 + K
=============================================  ======

A pair accepted in an even cycle is written one edge earlier. At K = 8
the last write is at edge 16, and the two spare edges are kept for timing
closure and are not used.

4.4 Slice internal streams
--------------------------

These streams join the units of a slice. They are given here because two
groups of units are designed apart.

The lag stream leaves ``slice_sums`` from the add register. In the cycle
after edge ``S + 6 + c`` it presents: ``lag_valid``, the position
``lag_pos[2:0] = c``, the updated sum ``lag_re[31:0]`` and ``lag_im[31:0]``
(the values being written), and for the slot ``lag_beam[5:0]``,
``lag_sample[15:0]`` and ``lag_monitor``.

The power stream leaves ``slice_power`` in the same cycle as position
``K - 1`` of its slot: ``pow_valid``, ``pow_pp[31:0]`` and
``pow_ps[c]`` (32 bits each) for ``c = 0 .. K-1`` in position order.

The marks leave ``slice_ctrl`` in the cycle after edge ``S_m + 6``, where
``S_m`` is the edge at which the mark was in the input register, so that
they line up with position 0 of a slot taken in the same cycle:
``mark_first`` with ``mark_gate_start[15:0]``, ``mark_gate_end[15:0]`` and
``mark_threshold[7:0]`` (the configuration that the broadcast carried with
``bc_in_first``), ``mark_end`` (``bc_in_end``) and ``mark_permit``
(``bc_in_permit``, every cycle). ``mark_first`` applies from the slot whose
position 0 is in the same cycle or later. ``mark_end`` applies after the
slot whose position 0 is in the same cycle or earlier.

A slot's estimate reaches ``slice_detect`` 26 + K cycles after its
position 0 is on the lag stream (8 cycles in the CORDIC and 18 + K in
``slice_estimate``), and its state write comes 9 cycles later.
The end of a ping reaches the slices in the cycle after its closing pair
(section 7), and ``slice_detect`` delays ``mark_end`` by 34 + K cycles, so
the walk of a ping starts after the ping's last state write.

5 Vectoring and estimation
==========================

5.1 Vectoring
-------------

Each lag sum ``(re, im)`` goes through 14 CORDIC vectoring iterations.
Values are signed 36 bits and the phase is 16 bits, in which 65536 is one
turn. Before the first iteration, if ``re < 0`` the vector is rotated by a
half turn: ``x = -re``, ``y = -im``, ``z = 32768``; otherwise ``x = re``,
``y = im``, ``z = 0``. Iteration ``i = 0 .. 13`` then does:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
and ``>>>`` an arithmetic shift. The magnitude ``m[l]`` is the final
``x`` (unsigned, at most 2^32) and the phase ``ph[l]`` is the final ``z``
taken modulo 65536 as a signed 16-bit value. ``m`` carries the CORDIC gain
of about 1.6468.

5.2 Division and square root
----------------------------

Two integer functions are used.

.. code-block:: text

   Q8(N, D)  = 0                          if D == 0
             = min(255, floor(N / D))     otherwise
   isqrt(x)  = floor(sqrt(x))

5.3 Peak, delay and coherence
-----------------------------

For each slot of a beam:

1. The peak lag ``lp`` is the lag with the largest ``m[l]``. On equal
   magnitudes the lowest lag (nearest ``-K/2``) wins.
2. ``m0 = m[lp]``. ``mm = m[lp-1]`` and ``mp = m[lp+1]``, where a lag
   outside ``-K/2 .. K/2-1`` gives 0.
3. The interpolation ``d = Q8(128 * |mp - mm|, 2*m0 - mm - mp)``, negated
   when ``mp < mm``. It lies in ``[-128, 128]``.
4. The delay ``D = 256*lp + d + (ph[lp] >>> 10)``, signed 16 bits, in units
   of 1/256 lag.
5. The gain-corrected magnitude ``mc = (m0 * 19899) >> 15``. The constant is
   rounded up from 19898.46, so that identical halves give ``q`` near 255.
   The truncation in ``t()`` and ``u()`` lowers it at small amplitudes.
6. The coherence ``q = Q8(510 * mc, isqrt(Pp) * isqrt(Ps[lp]))``, 8 bits.
   Because products are shifted by 4 bits and powers by 3, ``2 |C| /
   sqrt(Pp Ps)`` is 1 for identical halves; ``q`` is 255 times that
   ratio, limited to 255, and 0 when either power is 0.

6 Detection
===========

6.1 Per-beam state
------------------

``slice_detect`` keeps 64 bits for each local beam at address ``b`` of the
state macro.

==========  ===============  ===================================================
bits        field            meaning
==========  ===============  ===================================================
15:0        ``prev_d``       delay ``D`` of the beam's previous slot
16          ``prev_valid``   the previous slot was a valid point
17          ``found``        at least one crossing was accepted in this ping
41:18       ``pos``          range estimate, 16 bits sample and 8 bits fraction
53:42       ``weight``       sum of accepted coherences, limited to 4095
61:54       ``qmax``         largest accepted coherence
63:62       ``count``        accepted crossings, limited to 3
==========  ===============  ===================================================

6.2 Update
----------

The configuration of the ping gives ``gate_start``, ``gate_end`` and
``threshold`` (interface specification, section on registers). For each
slot of beam ``b`` at sample ``n`` with delay ``D`` and coherence ``q``:

1. In the slot with ``n = 0`` the state is first set to all zeros.
2. The slot is a valid point when ``gate_start <= n <= gate_end`` and
   ``q >= threshold``.
3. A crossing is found when the slot and ``prev_valid`` are both valid and
   ``(prev_d < 0) != (D < 0)``.
4. The crossing position is ``x = ((n - 1) << 8) + f`` with
   ``f = Q8(256 * |prev_d|, |prev_d| + |D|)``.
5. On a crossing with ``found = 0``: ``pos = x``, ``weight = q``,
   ``qmax = q``, ``count = 1``, ``found = 1``. On a crossing with
   ``found = 1``: ``g = Q8(256 * q, weight + q)``,
   ``pos = pos + (((x - pos) * g) >>> 8)``,
   ``weight = min(4095, weight + q)``, ``qmax = max(qmax, q)``,
   ``count = min(3, count + 1)``.
6. ``prev_d = D`` and ``prev_valid`` takes the validity of this slot.

6.3 End-of-ping walk
--------------------

When ``mark_end`` has passed the last slot of the ping, each slice walks
its local beams 0 to 63 and gives exactly one record per beam, in that
order. A beam's state is read only after the beam's last slot of the ping
has written it. The walk of a ping starts only when the hub's permit
(``bc_in_permit``) equals the slice's own walk parity, which starts at 0
and toggles at the end of each walk; the hub toggles the permit after the
last record of a ping has left on ``det_*``. Each slice therefore sends all
records of one ping before any of the next, whatever the stalls.

A beam whose state has been overwritten by the first slot of the next ping
before the walk could read it gives a record with the dropped flag, whose
range, quality, count and other flags are 0. A slice counts the pings
whose walk has not started (at most 255). When more than one is owed, the
older ones are sent with every record dropped. A ping beyond the 255th
owed one is lost, and the hub counts it with the drops; this needs the
detection stream stalled for more than about 2 million cycles. A lost ping
takes no ping number and adds 256 to the dropped detection records of
``DROPS``. A ping that ends less than 64 cycles before the permit toggles
may be kept or lost.

The slice's detection record, as it leaves ``slice_out``:

==========  ===========================================================
bits        content
==========  ===========================================================
63:40       ``pos`` (0 when not found or dropped)
39:32       ``qmax``
31          ``found``
30          dropped
29:28       ``count``
27:0        0
==========  ===========================================================

7 Framing
=========

``bdu_ingress`` counts the beam (0 to 255) and the sample (0 to 65535) of
each accepted pair. It is in one of three states: waiting for the
configuration after a core reset, closed, or open.

The following table gives the events and their outcome.

==============================================  ==============================================
event                                           outcome
==============================================  ==============================================
any pair while waiting for the configuration    discarded
pair without ``bf_first`` while closed          discarded
``bf_first`` while closed                       ping opens at beam 0, sample 0
``bf_last`` on beam 255 while open              pair used, ping closes
``bf_first`` while open (framing error)         old ping closes at once, error counted, the
                                                pair opens the new ping and is broadcast 6
                                                cycles late, ``bf_ready`` low for 7 cycles
``bf_last`` not on beam 255 (framing error)     pair used, ping closes, error counted,
                                                ``bf_ready`` low for 7 cycles
beam 255 of sample 65535 without ``bf_last``    pair used, ping closes, error counted, pairs
(framing error)                                 discarded until ``bf_first``
==============================================  ==============================================

A pair with both ``bf_first`` and ``bf_last`` opens the ping and then
closes it as an early ``bf_last``; ``bf_ready`` is then low for 13 cycles.
While a ping is open such a pair counts two framing errors, while closed
one. The holds keep two slots of one slice at least 8 cycles apart. A late
pair accepted in an odd cycle leaves 7 cycles after its acceptance, which
sets the restart hold at 7 cycles for both phases. The end of a ping is
broadcast to all four slices (``bc_in_end``) in the cycle after the
closing pair, or alone. The shortest ping is 16 samples and the longest 65,536. A ping in
which any beam has fewer than 16 samples is still closed and gives 256
records, but their payload is not specified. The flags of such a record
still follow section 8 for the ``found`` and dropped values that the
record carries. Because its walk can wait for the previous ping's readout,
the next ping can overwrite states before they are read, so some of its
records can be sent as dropped even with ``det_ready`` high.

8 Records, calibration and output
=================================

The records of all slices travel west through the result chain to
``bdu_detbuf``, which writes each detection record at its global beam
address ``4 * local beam + position``. When all 256 records of a ping have
arrived, the buffer is read in beam order. Each record is calibrated with
the table entry of its beam (``offset`` signed 24 bits in 1/256 sample,
``min_quality`` 8 bits):

.. code-block:: text

   range_cal    = clamp(pos + offset, 0, 2^24 - 1)    when found and calibration on
                = pos                                  when found and calibration off
                = 0                                    when not found
   weak         = found and calibration on and qmax < min_quality
   clamped      = found and calibration on and
                  (pos + offset < 0 or pos + offset > 2^24 - 1)
   uncalibrated = found and calibration off

Calibration on or off is bit 1 of ``CONTROL`` in the active configuration
of the record's ping, which is the value staged when its ``bf_first`` was
accepted (section 10). The table
has no reset value. The detection record on ``det_data`` is given in the
interface specification.

The ``clamped`` flag is the behaviour of release 1.1. It is 0 for a record
that is not found or dropped, for every record of a ping with calibration
off, and where the sum lies in range, exactly 0 and exactly 2^24 - 1
included. In release 1.0 the record's bit 3 is always 0. Because ``pos``
is below 2^24 and the offset lies between -2^23 and 2^23 - 1, the sum
exceeds 2^24 - 1 only for a crossing beyond sample 32,768.

The ``uncalibrated`` flag is the behaviour of release 1.3. It is 1 in a
found record of a ping with calibration off, and the range of such a
record is ``pos`` without the offset. It is 0 in a record that is not
found, which includes every dropped record, and in every record of a ping
with calibration on. The range, ``weak``, ``clamped`` and ``uncalibrated``
of a record all use the calibration setting of its ping. A write to
``CONTROL`` after that ping's ``bf_first`` applies from the next ping, even
when it is made while the ping's records are still being read out.
``weak`` and ``clamped`` need calibration on and ``uncalibrated`` needs it
off, so ``uncalibrated`` never reads 1 together with either of them.
Monitor records are unchanged, and their bit 4 is bit 4 of ``im``. In
releases 1.0 to 1.2 the record's bit 4 is always 0.

9 Monitor
=========

When the monitor is enabled for the ping, every lag sum of the monitored
beam is sent as a monitor record at its write. Monitor records take
priority over detection records in every chain stage and at the output,
and no stage stalls them. Only one beam is monitored, so monitor records of
two slices meet in a stage only when the monitored beam moves to another
slice at a ping boundary with back-to-back pings. The record from the east
is then kept and the stage's own record is lost without being counted. A monitor record of slice position ``p``
appears on ``det_*`` in the cycle after edge ``W + p + 2``, where ``W`` is
the edge at which its lag sum is written, while ``det_ready`` is high. A
monitor record that finds the output occupied by a record not yet taken is
dropped and counted.

10 Configuration
================

The configuration registers are held in the pclk domain and sent to the
core as one set. The core holds a staged copy, which becomes the active
configuration at the next ``bf_first`` accepted. The active configuration
is carried to the slices on the configuration bus and applied by each
slice stage from the first slot of the new ping (``mark_first``). Slots of
the old ping still in the pipeline and the old ping's walk keep the old
configuration.

After a core reset the core has no valid configuration. The pclk side
sends its whole configuration as soon as it sees the core out of reset,
and ``bdu_ingress`` discards pairs until that set is staged, then waits
for ``bf_first``. After an APB reset the pclk side sends its reset values
the same way. The configuration that the core applies is therefore always
the one that APB reads back.

11 Clocks, resets and modes
===========================

The clocks are listed below. The names are the SDC clock names at both
levels.

==============  =====================================  ========  ======
clock           source port                            period    modes
==============  =====================================  ========  ======
``clk``         ``clk``                                8.0 ns    func
``pclk``        ``pclk`` (top only)                    20.0 ns   func
``scan_clk``    ``scan_clk`` (top), ``clk`` (slice)    40.0 ns   shift
==============  =====================================  ========  ======

The 137.5 MHz grade of release 1.4 (section 12) runs ``clk`` at 7.27 ns.

``clk``, ``pclk`` and ``scan_clk`` are asynchronous to each other. With
``test_mode`` = 1 the two clock muxes in ``bdu_clkrst`` select
``scan_clk`` for the core and the APB registers, and the reset
synchronizers pass their reset input straight through. The modes are
``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1).

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both
assert asynchronously and release through ``reset_sync``. Each slice has
its own two-stage synchronizer. The hub's core synchronizer has four
stages, so that the hub releases after every slice. Every register of the
design has an asynchronous reset. SRAM contents are not reset.

The minimum reset lengths are set by what each reset must clear. ``rst_n``
must be low for at least 16 ``clk`` cycles and at least 4 ``pclk`` cycles
(128 ns at the nominal clocks), so that the pclk side sees the core reset
through its two-stage synchronizer and ends any access in flight.
``presetn`` must be low for at least 4 ``pclk`` cycles (80 ns).

While the core is in reset, ``bf_ready`` and ``det_valid`` are 0, and an
APB access that needs the core domain completes at once with
``apb_pslverr`` = 1. The ``pclk`` side sees ``rst_n`` fall within 3
``pclk`` cycles, and an access begun before then takes up to 3 wait
states before it ends with ``apb_pslverr`` = 1. It sees the core out of
reset up to 5 ``clk`` and 3 ``pclk`` cycles after ``rst_n`` rises (100 ns
at the nominal clocks), and until then such an access still completes at
once with ``apb_pslverr`` = 1. An access that needs the core and is set
up by edge 4 after ``presetn`` rises waits instead, because until then
the ``pclk`` side sees the core out of reset. If the core is in reset or
not yet seen out of it, the access ends with ``apb_pslverr`` = 1 at edge
6. While the APB domain is in reset, the core keeps its configuration and
goes on working.

The release of a reset is counted in rising edges of its own clock, from
edge 1, the first rising edge after the reset input rises. A reset that
rises at least a quarter of the clock period before edge 1 is taken at
edge 1. One that rises closer to edge 1 can be taken one edge later, and
every edge in the following table then comes one later. One that rises
less than the clock's insertion delay after an edge (integration
datasheet, section 5) can be taken at that edge, and every edge then
comes one earlier.

The following table gives the edge at which each release shows at the
ports.

===========  ========  ====  ====================================================
reset        clock     edge  first effect at the ports
===========  ========  ====  ====================================================
``rst_n``    ``clk``   5     ``bf_ready`` rises (four synchronizer stages in the
                             hub, then the ``bf_ready`` register)
``presetn``  ``pclk``  4     the first APB access completes (two synchronizer
                             stages, then the setup phase at edge 3)
===========  ========  ====  ====================================================

The two resets may be released in either order and at any time apart.
After an APB reset the request side raises no request to the core until
its view of the core reset has been sampled twice, so that a core leaving
reset in the same few cycles always sees the request low first. Every
access that needs the core then completes once both resets are released.

The first access to complete after ``presetn`` is one that needs no core
(``ID``, or a read of ``CONTROL``, ``GATE`` or ``THRESHOLD``). With its
setup phase at edge 3 it has no wait states. An access already open when
``presetn`` rises takes wait states and also completes at edge 4. A
slice's own synchronizer releases the slice at edge 2 of ``rst_n``, while
the hub is still in reset, and the slice stays idle until the hub sends
it a pair. No port therefore shows the release of a slice.

Every register is a scan flop. Eight chains at the top each pass through
the hub and then through chain ``k`` of every slice, west to east.

12 Speed grades
===============

Release 1.4 adds a 137.5 MHz grade beside the 125 MHz grade, for a
receiver that samples its beams at 268.55 kS/s. Its core clock is 512
times that rate, 7.2727 ns, and is specified as 7.27 ns. The following
table gives the two grades and their levels.

=========  ==========  ========================  ===========================
grade      ``clk``     levels                    beam rate
=========  ==========  ========================  ===========================
125 MHz    8.0 ns      ``bdu_slice``, ``bdu``    244.14 kS/s
137.5 MHz  7.27 ns     ``bdu_slice_fast``,       268.55 kS/s
                       ``bdu_fast``
=========  ==========  ========================  ===========================

The grades differ in the clock alone. The 137.5 MHz grade has the function
of release 1.3 at every port and register, cycle for cycle: the schedule
of section 4.2, the latency of section 4.3 (16 cycles at K = 8, bound 18), the
record timing of section 9, the calibration flags of section 8 and ``ID``
0x53420208. Software cannot tell the grades apart. Outline, pins and pin
orders are those of the 125 MHz grade, so the block takes the same place
in the same strip.

Every other figure of the specification holds for both grades: ``pclk`` at
20 ns and ``scan_clk`` at 40 ns, asynchronous to ``clk``; the port budgets
in nanoseconds (beamformer stream 3.6 ns, detection stream 3.2 ns, APB
9.0 ns), since the neighbours' launch and capture delays do not shrink
with the clock; the slow corner at 1.08 V and 125 C with 5% on-chip
variation, uncertainty of 0.24 ns for setup and 0.05 ns for hold; the
modes, scan and clock gating; the routing layers and the IR drop limit of
1.5% at each level. The slice's own port budgets are partition budgets of
the physical design and are derived again for the grade (Spirula-BDU slice
physical design, section 8).

