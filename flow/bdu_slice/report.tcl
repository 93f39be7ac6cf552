# ======================================================================
# report.tcl : timing, area and congestion of a slice stage
# ======================================================================

# Settings come from the environment: REPORT_ODB, REPORT_SDC, REPORT_LIBS,
# REPORT_OUT (folder), REPORT_STAGE (name), REPORT_TIMING and REPORT_ROUTE
# (0 or 1), PLATFORM_DIR and FASTROUTE_TCL.

set out   $::env(REPORT_OUT)
set stage $::env(REPORT_STAGE)
file mkdir $out/reports

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
write_def     $out/bdu_slice_$stage.def
write_verilog $out/bdu_slice_$stage.v
write_abstract_lef $out/bdu_slice_$stage.lef

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------
report_design_area > $out/reports/${stage}_area.txt
report_cell_usage  > $out/reports/${stage}_cells.txt

# ----------------------------------------------------------------------
# Timing at the slow corner, functional mode
# ----------------------------------------------------------------------
set timing  $out/reports/${stage}_timing.txt
set paths   $out/reports/${stage}_paths.txt
set data_in [get_pins -hierarchical */D]

if {$::env(REPORT_TIMING)} {
  estimate_parasitics -placement
  report_worst_slack -max                                          > $timing
  report_tns                                                      >> $timing
  report_checks -path_delay max -group_path_count 10 -format end  >> $timing
  report_checks -path_delay max -to $data_in -group_path_count 10 -format end >> $timing

  report_checks -path_delay max -to $data_in -group_path_count 3 -fields {slew cap fanout} -digits 3 > $paths
  report_checks -path_delay max -to [all_outputs] -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $paths

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
}

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------
# A trial global route, not kept: the placed database stays unrouted.
if {$::env(REPORT_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $out/reports/${stage}_congestion.rpt -allow_congestion
  report_wire_length -global_route -summary > $out/reports/${stage}_wire.txt
}
