.. ======================================================================
.. slice_eco.rst : routed ECO of the slice on OpenRCX parasitics
.. ======================================================================

=========================
Run record: slice ECO
=========================

1 Cause
=======

After the macros' edge halos moved the slice's placement, the sign-off
slack check failed at slow in ``func`` by 0.179 ns on six endpoints
(``u_window.read_q[50]`` to ``u_power.square_p[29]``), and one
capacitance pin stood at 304.7 fF against 300. The flow's own final
report gave +0.065 ns for the same layout.

The same layout was then timed in the router's timer on three sets of
parasitics. The timer agreed with sign-off to the picosecond once it read
sign-off's SPEF, so the gap lay in the extraction, not in the timing.

==============================================================  ===============
parasitics of the slice's last layout                           setup at slow
==============================================================  ===============
router's extraction, the kit's pattern rules                    +0.060 ns
OpenRCX, the kit's pattern rules, capacitance unit 1 pF         +0.079 ns
OpenRCX, the same, capacitance unit 1.12 pF (sign-off's SPEF)   -0.180 ns
sign-off's own SPEF                                             -0.180 ns
==============================================================  ===============

Sign-off writes its slow-corner SPEF with a capacitance unit of 1.12 pF
and its fast one with 0.88 pF, that is, the wire capacitance of the
pattern rules scaled by 12% up and down. The path's first two drivers
(a ``sdfrbpq_1`` flop on 116 fF and an ``a22oi_1`` on 92 fF) carry most
of the difference.

2 Fix
=====

A routed ECO stage now runs between detailed routing and the final
stage (``make eco-slice``). It extracts the routed slice in OpenRCX with
the kit's pattern rules, scales the capacitance for each corner as
sign-off does, and repairs capacitance and slew limits, setup (0.1 ns in
hand) and hold (0.03 ns) on that extraction. It then routes the changed
nets, refills the rows and is timed on a new extraction. The final stage
and the slice's timing views read the same per-corner extraction, and so
does the top's final stage on its own wires.

The ECO changed few cells: 4 resized and 2 buffered for capacitance, 5
resized for setup and 2 hold buffers. Detailed routing of the changed
nets left 0 violations and 0 antenna nets.

3 Result
========

The figures are from the flow's ECO report and from
``signoff run signoff/bdu_slice.toml --only slack,electrical`` on the
layout of the ECO stage.

==========================================  ===============  ===============
figure                                      before the ECO   after the ECO
==========================================  ===============  ===============
sign-off setup, slow, func                  -0.179 ns        +0.114 ns
sign-off hold, fast                         +0.076 ns        +0.089 ns
endpoints missing setup                     6                0
capacitance pins over their limit           1                0
router violations, antenna nets             0, 0             0, 0
==========================================  ===============  ===============

The flow's timer reads the feed-through paths (``bc_in_pair[28]`` to
``bc_out_pair[28]``) at +0.026 ns, where sign-off reads +0.19 ns on the
same parasitics. The register paths agree between the two. The typical
corner was not timed by the flow.
