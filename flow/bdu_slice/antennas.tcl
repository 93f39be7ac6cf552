# ======================================================================
# antennas.tcl : antenna repair on the global routes
# ======================================================================

# Repair aims 30% under the ratio limits, since detailed routing can
# lengthen a net's wire on the layer that counts.
repair_antennas $::env(SLICE_ANTENNA_CELL) -iterations 5 -ratio_margin $::env(SLICE_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
