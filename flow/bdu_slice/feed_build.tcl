# ======================================================================
# feed_build.tcl : feed-through chains and port buffers after global placement
# ======================================================================

source [file join [file dirname [info script]] feedthrough.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

feed_build
port_buffers_to_pins
