# ======================================================================
# flat_timing_estimate.tcl : placement parasitics of one level as SPEF
# ======================================================================

# Settings come from the environment: ESTIMATE_ODB, ESTIMATE_LIBS,
# ESTIMATE_SPEF and PLATFORM_DIR.

foreach name {ESTIMATE_ODB ESTIMATE_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing_estimate: $name is not set"
    exit 2
  }
}
foreach path [list $::env(ESTIMATE_ODB) {*}$::env(ESTIMATE_LIBS) $::env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $path]} {
    puts "flat_timing_estimate: $path is missing"
    exit 2
  }
}

foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir [file dirname $::env(ESTIMATE_SPEF)]
file delete -force $::env(ESTIMATE_SPEF)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

if {![file exists $::env(ESTIMATE_SPEF)] || [file size $::env(ESTIMATE_SPEF)] == 0} {
  puts "flat_timing_estimate: no SPEF written"
  exit 1
}
puts "flat_timing_estimate: [file size $::env(ESTIMATE_SPEF)] bytes in $::env(ESTIMATE_SPEF)"
