# ======================================================================
# views_top.tcl : hand-off abstract, Liberty or SDC of a final database
# ======================================================================

# ----------------------------------------------------------------------
# Design at one corner, or the abstract
# ----------------------------------------------------------------------
# Only the libraries of the view's own corner are read, as for the slice.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set cell  [$block getName]

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Hand-off timing is taken from a routed database and the corner's own
# scaling of the flow's extraction, never from an estimate.
set spef $::env(VIEW_SPEF)
if {![$block designIsRouted] || ![file exists $spef]} {
  utl::error FLW 401 "$::env(VIEW_ODB) is not routed or $spef is missing"
}
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The clock ports reach their trees through the clock muxes, so the
# tree is taken as built on a routed database and the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1

if {$::env(VIEW_KIND) eq "sdc"} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_OUT)
  puts "view source: [file tail $::env(VIEW_ODB)], constraints [file tail $::env(VIEW_SDC)]"
  exit
}

# The model would count the driving cell into every arc from an input,
# and the chip adds its own driver, so set_driving_cell is dropped.
set handle  [open $::env(VIEW_SDC)]
set text    [read $handle]
close $handle

set kept    {}
set command {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} { append kept $command }
  set command {}
}

set view_sdc $::env(VIEW_WORK)/[file tail [file rootname $::env(VIEW_OUT)]].sdc
set handle [open $view_sdc w]
puts -nonewline $handle $kept
close $handle

read_sdc $view_sdc
set_propagated_clock [all_clocks]

puts "view source: [file tail $::env(VIEW_ODB)], parasitics [file tail $spef], constraints [file tail $::env(VIEW_SDC)]"

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $cell $::env(VIEW_OUT)
