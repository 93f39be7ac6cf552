# ======================================================================
# report.tcl : area, timing and trial route of one top stage
# ======================================================================

set stage   $::env(REPORT_STAGE)
set out     $::env(REPORT_OUT)
set reports $out/reports

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

write_def     $out/bdu_$stage.def
write_verilog $out/bdu_$stage.v

# ----------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------
report_design_area > $reports/${stage}_area.txt
report_cell_usage  > $reports/${stage}_cells.txt

if {!$::env(REPORT_TIMING)} { exit }

# ----------------------------------------------------------------------
# Timing at the slow corner, placement parasitics
# ----------------------------------------------------------------------
estimate_parasitics -placement

set handle [open $reports/${stage}_timing.txt w]
puts $handle "setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $handle "hold  WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
close $handle
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  >> $reports/${stage}_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Slice boundaries, timed by the slice's own view
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -to   $slice_pins -group_path_count 8 -format end  > $reports/${stage}_slices.txt
report_checks -path_delay max -from $slice_pins -group_path_count 8 -format end >> $reports/${stage}_slices.txt
report_checks -path_delay min -to   $slice_pins -group_path_count 8 -format end >> $reports/${stage}_slices.txt

# ----------------------------------------------------------------------
# Trial route for congestion
# ----------------------------------------------------------------------
# The router writes a congestion report only where it overflows.
source $::env(FASTROUTE_TCL)
file delete -force $reports/${stage}_congestion.rpt
global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion
if {![file exists $reports/${stage}_congestion.rpt]} {
  set handle [open $reports/${stage}_congestion.rpt w]
  puts $handle "no overflow"
  close $handle
}
report_wire_length -net * -summary > $reports/${stage}_wire.txt
