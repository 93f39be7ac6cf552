.. ======================================================================
.. k_sizing.rst : slice cell count against the number of lags
.. ======================================================================

===========================
Run record: slice size by K
===========================

The slice was synthesized at K = 4, 6 and 8 (the parameter ``LAGS`` of
``bdu_pkg``) with the project's synthesis script, the slow corner and an
8 ns clock, to set K from the cell count as the plan asks.

The table gives the counts of the synthesized netlist (standard cells with
the buffers that synthesis leaves for placement).

=====  ==============  ===============  =======================================
K      cells           area (um2)       ideal-clock slack before repair (ns)
=====  ==============  ===============  =======================================
4      36,362          1,101,829        -1.36
6      36,852          1,112,788        -1.21
8      37,564          1,123,961        -1.49
=====  ==============  ===============  =======================================

The count moves by 3% over the accepted range, because both multiply lanes,
the CORDIC and the dividers are there at every K, and only the per-lag
registers of the power and estimate units shrink. No K in the range comes
near the plan's 28,000 cells. K therefore stays at its planned value of 8,
which keeps the delay range of eight lags for 1,200 cells (3%) more than
K = 4. The RTL and the bench were run at K = 8 only, so K = 4 and 6 are
synthesized but not simulated.

The size above the plan's estimate comes from the lanes (about 9,900 cells:
four 16x16 multiplies per lane in two register stages), the power unit
(about 7,000 cells: eight squarers for the window update and four for the
per-lag starboard powers), the CORDIC (about 7,200) and the estimate's
iterative dividers and square roots (about 6,300). The count is within the
limit of 56,000 cells of the slice's sign-off configuration.

The slack column is the synthesis report's ideal-clock figure before its own
repair; the placed slice met timing (see ``slice_place.rst``).
