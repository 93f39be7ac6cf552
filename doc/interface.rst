.. ======================================================================
.. interface.rst : Spirula-BDU ports, registers and record formats
.. ======================================================================

=======================================
Spirula-BDU interface specification
=======================================

1 Top ports
===========

The ports of ``bdu`` are listed by interface. Directions are seen from the
block.

==================  =====  =====  ====================================================
port                dir    bits   function
==================  =====  =====  ====================================================
``clk``             in     1      core clock, 125 MHz (137.5 MHz grade: 137.5 MHz)
``rst_n``           in     1      core reset, active low, asynchronous assertion
``pclk``            in     1      APB clock, 50 MHz
``presetn``         in     1      APB reset, active low, asynchronous assertion
``scan_clk``        in     1      scan shift clock, 25 MHz
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      selects ``scan_clk`` and bypasses reset synchronizers
``scan_in``         in     8      scan chain inputs
``scan_out``        out    8      scan chain outputs
``apb_psel``        in     1      APB3 select
``apb_penable``     in     1      APB3 enable
``apb_pwrite``      in     1      APB3 write
``apb_paddr``       in     12     APB3 byte address
``apb_pwdata``      in     32     APB3 write data
``apb_prdata``      out    32     APB3 read data
``apb_pready``      out    1      APB3 ready
``apb_pslverr``     out    1      APB3 error
``bf_valid``        in     1      beamformer pair valid
``bf_ready``        out    1      beamformer pair ready (registered)
``bf_data``         in     64     ``{p_i, p_q, s_i, s_q}``, 16 bits each
``bf_first``        in     1      beam 0 of the first sample of a ping
``bf_last``         in     1      beam 255 of the last sample of a ping
``det_valid``       out    1      record valid (registered)
``det_ready``       in     1      record ready
``det_data``        out    64     record
``det_kind``        out    1      0 detection record, 1 monitor record
``det_last``        out    1      last record of a ping, or last lag of a monitor sample
==================  =====  =====  ====================================================

A transfer on either stream happens at a rising ``clk`` edge at which
valid and ready are both high. ``bf_ready`` is low in the cycle after every
accepted pair, so a source that offers a pair every 2 cycles is never
stalled, whatever its phase. ``det_valid`` and the record stay unchanged
until taken.

2 Records
=========

The detection record (``det_kind`` = 0) has these fields.

==========  =================  ============================================================
bits        field              meaning
==========  =================  ============================================================
63:40       ``range``          range, 16 bits sample and 8 bits fraction, calibrated unless
                               ``uncalibrated`` is 1, and 0 when not found
39:32       ``quality``        largest accepted coherence (255 is 1)
31:24       ``beam``           beam number
23:8        ``ping``           pings read out since the core reset before this one, from 0;
                               wraps at 65536
7           0
6:5         ``count``          accepted crossings, limited to 3
4           ``uncalibrated``   found with calibration off for its ping, so the range carries
                               no offset (release 1.3, 0 in releases 1.0 to 1.2)
3           ``clamped``        calibration clamped the range at 0 or 2^24 - 1 (release
                               1.1; 0 in release 1.0)
2           ``weak``           calibration on and quality below the beam's ``min_quality``
1           ``dropped``        the state was overwritten before the walk read it
0           ``found``          at least one crossing was found
==========  =================  ============================================================

With ``det_ready`` high a ping's records leave at two in three cycles,
less the cycles that monitor records take. Every ping that ends while the
core is out of reset gives exactly 256 detection records in beam order,
unless a core reset comes before they are taken (the one exception, a
stall of more than 255 pings, is given in section 6.3 of the
specification). With ``det_ready`` high, the monitor off and no ping
owed, the first record of a ping leaves at most 360 cycles after its last
pair is accepted. The record of beam 255 has ``det_last`` = 1. Pings
leave in the order in which they ended.

A monitor record (``det_kind`` = 1) has ``det_data = {re, im}`` of one
updated lag sum of the monitored beam, 32 bits signed each. The K records
of one slot come in position order (section 3.4 of the specification) and
the last has ``det_last`` = 1.

3 Registers
===========

The registers are in the ``pclk`` domain, at 32-bit aligned byte addresses.
A column "core" marks an access that crosses into the core domain.

=========  ==================  ======  =====  ==========================================  ============
address    name                access  core   fields                                      reset
=========  ==================  ======  =====  ==========================================  ============
0x000      ``ID``              R       no     31:16 0x5342, 15:8 version, 7:0 K           0x53420208
0x004      ``CONTROL``         RW      yes    0 monitor enable, 1 calibration enable,     0x00000000
                                              15:8 monitored beam
0x008      ``GATE``            RW      yes    15:0 gate start, 31:16 gate end (samples)   0xFFFF0000
0x00C      ``THRESHOLD``       RW      yes    7:0 minimum coherence of a valid point      0x00000000
0x010      ``PINGS``           R       yes    15:0 pings read out since core reset        0
0x014      ``FRAMING``         R       yes    15:0 framing errors since core reset        0
0x018      ``DROPS``           R       yes    15:0 dropped detection records,             0
                                              31:16 dropped monitor records
0x400      ``CALIB[0..255]``   RW      yes    23:0 offset (signed, 1/256 sample),         none
to 0x7FC                                      31:24 ``min_quality``
=========  ==================  ======  =====  ==========================================  ============

The version field of ``ID`` is 2 in release 1.3, which adds
``uncalibrated`` in record bit 4, so ``ID`` reads 0x53420208. Releases 1.0,
1.1 and 1.2 read version 1 (0x53420108), and bit 4 of their records is
always 0, so on a version 1 part it says nothing about calibration. No
register read tells these three apart. Release 1.0 can be told from
releases 1.1 and 1.2 by record bit 3, on a ping with a found record. With
calibration on and 0x00800000 written to a beam's ``CALIB`` entry (offset
-2^23, ``min_quality`` 0), every found record of that beam with a range
below 2^23 (a crossing before sample 32,768) has ``clamped`` = 1 in
releases 1.1 and 1.2 and ``clamped`` = 0 in release 1.0. Releases 1.1 and
1.2 differ only in their spare cells, which no read or record shows.

Counters saturate at 0xFFFF. Unused bits read as 0 and are ignored on
writes. An access to any other address (unaligned addresses included), or
a write to a read-only register, completes without wait states with
``apb_pslverr`` = 1 and read data 0.

A write to ``CONTROL``, ``GATE`` or ``THRESHOLD`` updates the register and
sends the whole configuration to the core's staged copy. The access
completes when the core has taken it. A write that ends with
``apb_pslverr`` = 1 may or may not have updated the register, and the
core applies the value read back. The staged copy becomes active at
the next ``bf_first`` (specification, section 10). A read of these
registers returns the pclk-side value without wait states.

A read of ``PINGS``, ``FRAMING`` or ``DROPS`` samples the counter in the
core domain when the request arrives there, and completes when the value
is back.

A core access takes at most 12 wait states, and at most 24 when it waits
for a configuration resend. Both figures hold at either grade's ``clk``
period with ``pclk`` at 20 ns, and allow one extra cycle at each
synchronizer.

4 Crossings
===========

Every access that needs the core uses one four-phase handshake: the pclk
side raises a request with its data held, the core acts once on the
rising edge of its synchronized copy and raises the acknowledge with its
data held, the pclk side completes the access and drops the request, and
the core drops the acknowledge. No new request is raised until the
acknowledge has been seen low. Requests never toggle.

``presetn`` clears the request, and so does the core reset as seen in the
pclk domain. The core's copy of the previous request resets to 1, so a
request still high when the core leaves reset never fires.

5 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address
or resource.

==============================================  ===================================================
case                                            outcome
==============================================  ===================================================
APB access to ``CALIB`` during a ping readout   the readout has the table first; the APB access is
                                                served in the next cycle without a readout read.
                                                A record read in the same cycle as a write to its
                                                beam's entry uses the old entry
configuration write during a ping               staged; applied at the next ``bf_first``
two configuration writes before a ``bf_first``  the second replaces the first
end-of-ping walk against the next ping's slots  the walk reads a beam before its first new slot
                                                writes it, else the record is sent as dropped
monitor record against a detection record       the monitor record goes first in every stage and
                                                at the output; the detection record waits
monitor records of two slices in one stage      only at a ping boundary where the monitored beam
                                                changes slice; the record from the east is kept,
                                                the stage's own record is lost, uncounted
core reset during an APB access to the core     the access ends with ``apb_pslverr`` = 1
APB reset during an access                      the access is abandoned; the core's side of the
                                                handshake returns to idle when the request falls
core reset while ``det_valid`` is high          ``det_valid`` falls at once; every record not
                                                yet taken is lost
core reset during a ping                        all records of the ping are lost; after the reset
                                                pairs are discarded until the configuration is
                                                staged and a ``bf_first`` arrives
APB access in the first cycle after a reset     after ``presetn``: served as any other access,
                                                one that needs the core waits for the
                                                configuration resend first; after ``rst_n``:
                                                one that needs the core completes with
                                                ``apb_pslverr`` = 1 until the ``pclk`` side sees
                                                the core out of reset (specification, section
                                                11), and later ones wait for the resend and are
                                                served
==============================================  ===================================================

6 Slice ports
=============

The ports of ``bdu_slice`` are grouped by edge. Each east port lies at the
height of its west twin.

=======================  ====  ====  =====  ========================================================
port                     edge  dir   bits   function
=======================  ====  ====  =====  ========================================================
``clk``                  S     in    1      clock (the muxed core clock)
``rst_n``                S     in    1      reset, synchronized in the slice
``scan_en``              S     in    1      scan enable
``test_mode``            S     in    1      test mode
``bc_in_valid``          W     in    4      one bit per slice position, bit 0 for this slice
``bc_in_pair``           W     in    64     pair
``bc_in_beam``           W     in    6      local beam
``bc_in_sample``         W     in    16     sample index
``bc_in_first``          W     in    1      first pair of a ping is on the bus (any slice)
``bc_in_end``            W     in    1      the ping ends after the pair of the cycle before, if any
``bc_in_monitor``        W     in    1      the pair belongs to the monitored beam
``bc_in_permit``         W     in    1      hub's walk permit parity
``cfg_in_gate_start``    W     in    16     active gate start
``cfg_in_gate_end``      W     in    16     active gate end
``cfg_in_threshold``     W     in    8      active coherence threshold
``res_out_valid``        W     out   1      record valid
``res_out_ready``        W     in    1      record ready (detection records only)
``res_out_data``         W     out   64     record
``res_out_kind``         W     out   1      0 detection, 1 monitor
``res_out_beam``         W     out   6      local beam
``res_out_lag``          W     out   3      position of a monitor record's lag
``res_out_pos``          W     out   2      slice position, counted up by each stage passed
``scan_in``              W     in    8      scan chain inputs
``bc_out_*``             E     out   \-     ``bc_in_*`` through buffers, with ``bc_out_valid = {0, bc_in_valid[3:1]}``
``cfg_out_*``            E     out   \-     ``cfg_in_*`` through buffers
``res_in_*``             E     both  \-     the ``res_out_*`` of the slice to the east
``scan_out``             E     out   8      scan chain outputs
=======================  ====  ====  =====  ========================================================

A slice's own records leave with ``res_out_pos`` = 0, and each slice adds
1 to the position of every record it passes on from the east, so the hub
receives the position of the slice that made the record. A monitor record
(``res_out_kind`` = 1) is taken in every cycle in which it is valid,
whatever ``res_out_ready``. Slice 3's ``res_in_valid`` is tied low at the
top.
