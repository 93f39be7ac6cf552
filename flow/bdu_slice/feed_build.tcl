# ======================================================================
# feed_build.tcl : feed-through chains after global placement
# ======================================================================

source [file join [file dirname [info script]] feedthrough.tcl]

feed_build
