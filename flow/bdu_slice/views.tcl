# ======================================================================
# views.tcl : slice LEF abstract or one corner's Liberty view
# ======================================================================

# ----------------------------------------------------------------------
# Design at one corner, or the abstract
# ----------------------------------------------------------------------
# Only the libraries of the view's own corner are read. With several
# corners loaded, the fast view takes the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# Clock tree state of the source database. Antenna diodes on the clock
# port's net have no output and are passed over.
set clock_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set ::clock_tree_built 0
foreach pin $clock_loads {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]} continue
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    set ::clock_tree_built 0
    break
  }
  set ::clock_tree_built 1
}

# ----------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------
# The model would count the driving cell into every arc from an input,
# and the top adds its own driver, so set_driving_cell is dropped.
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

set view_sdc [file dirname $::env(VIEW_OUT)]/logs/[file tail [file rootname $::env(VIEW_OUT)]].sdc
set handle [open $view_sdc w]
puts -nonewline $handle $kept
close $handle

read_sdc $view_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The extraction beside the database is used, scaled for the corner where
# the final stage wrote such a file.
set spef [file rootname $::env(VIEW_ODB)]_$::env(VIEW_CORNER).spef
if {![file exists $spef]} { set spef [file rootname $::env(VIEW_ODB)].spef }
if {[$block designIsRouted] && [file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {[$block designIsRouted]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

puts "view source: [file tail $::env(VIEW_ODB)], parasitics $parasitics, clock tree $::clock_tree_built"

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
write_timing_model -library_name $::env(VIEW_NAME) -cell_name bdu_slice $::env(VIEW_OUT)
