# ======================================================================
# place.tcl : global placement settings and test-control port buffers
# ======================================================================

# The placer judges congestion on the router's own layers and adjustments.
source $::env(FASTROUTE_TCL)

# Free row ends beside the SRAM pin edges' west corners
source $::env(SLICE_CORNER_TCL)

# Port buffering passes over inputs under case analysis, so the test
# controls get their input buffers here; scan_en's buffer is the root of
# its tree. They are held, since timing-driven placement first strips
# every buffer.
set block [ord::get_db_block]
foreach port $::env(SLICE_CASE_PORTS) {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} { utl::error FLW 141 "port $port drives nothing" }
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_input -net_name ${port}_buffered]
  set_dont_touch $buffer
}
