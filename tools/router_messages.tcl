# ======================================================================
# router_messages.tcl : pins without access in the router's report
# ======================================================================

# Reads the text that the detailed router printed when it stopped on pins
# without an access point. Returns a dict: total (pins without access, or
# -1 when the text holds no such report), kinds (master/pin/orientation
# in database orientation names), pins (instance/pin, complete only when
# the router named every pin, else empty).
proc router_shut_pins {text} {
  set result [dict create total -1 kinds {} pins {}]
  if {![regexp {(\d+) pins have none \(([^)]*)\)} $text -> total kinds]} { return $result }
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
  set shut_kinds {}
  foreach kind [split $kinds ","] {
    if {[regexp {(\S+)/(\S+) (\S+):} [string trim $kind] -> master pin orient]} {
      lappend shut_kinds $master/$pin/[dict get $orients $orient]
    }
  }
  set shut_pins {}
  foreach {- pin} [regexp -all -inline {No access point for (\S+) \(} $text] { dict set shut_pins $pin 1 }
  set pins [expr {[dict size $shut_pins] == $total ? [dict keys $shut_pins] : {}}]
  return [dict create total $total kinds $shut_kinds pins $pins]
}

# Captures what the router prints while a script runs, as router_text
proc router_capture {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}
