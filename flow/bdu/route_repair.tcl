# ======================================================================
# route_repair.tcl : reroute the nets of router violations
# ======================================================================

# The detailed route can leave a few spacing violations, at the pin edges
# of the turned hub SRAMs and once on TopMetal1 in the slice. Their nets
# are unrouted and routed again on their own, with the rest of the layout
# fixed around them.
read_db $::env(REPAIR_IN)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Nets named by the router's report
set handle [open $::env(REPAIR_REPORT)]
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
}
close $handle
puts "route_repair: [llength $names] nets to route again: [join $names { }]"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_repair: no net $name in the routed layout" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPAIR_DRC)
} else {
  file copy -force $::env(REPAIR_REPORT) $::env(REPAIR_DRC)
}

write_db $::env(REPAIR_OUT)
