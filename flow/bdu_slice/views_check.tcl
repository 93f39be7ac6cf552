# ======================================================================
# views_check.tcl : slice views against the RTL ports
# ======================================================================

# Exit 1 on a miss, and 2 where an input cannot be read, so that a
# missing view never passes.
if {[llength $argv] < 5} {
  puts stderr "usage: views_check.tcl PORTS LEF SLOW.lib TYP.lib FAST.lib \[TIED_BIT ...\]"
  exit 2
}
lassign $argv ports_file lef_file slow_file typ_file fast_file
set constants [lrange $argv 5 end]

set corners {
  slow {voltage 1.08 temperature 125}
  typ  {voltage 1.20 temperature 25}
  fast {voltage 1.32 temperature -40}
}

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc slurp {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts stderr "views_check: cannot read $path"
    exit 2
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------
# RTL ports, one entry a bit
# ----------------------------------------------------------------------
set rtl {}
foreach line [split [slurp $ports_file] "\n"] {
  if {[regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$} [string trim $line] -> direction msb lsb name]} {
    if {$msb == 0 && $lsb == 0} {
      dict set rtl $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set rtl "$name\[$bit\]" $direction
      }
    }
  }
}
if {![dict size $rtl]} {
  puts stderr "views_check: no ports in $ports_file"
  exit 2
}
puts "rtl: [dict size $rtl] port bits"

proc compare {view pins} {
  global rtl
  dict for {name direction} $rtl {
    if {![dict exists $pins $name]} {
      miss "$view: no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      miss "$view: $name is [dict get $pins $name], the RTL has $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $rtl $name]} { miss "$view: pin $name is not an RTL port" }
  }
}

# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------
set lef {}
set pin {}
foreach line [split [slurp $lef_file] "\n"] {
  set words [string map {";" ""} [string trim $line]]
  switch -- [lindex $words 0] {
    PIN       { set pin [lindex $words 1]; set direction ""; set use SIGNAL }
    DIRECTION { set direction [string tolower [lindex $words 1]] }
    USE       { set use [lindex $words 1] }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        if {$use ni {POWER GROUND}} { dict set lef $pin $direction }
        set pin {}
      }
    }
  }
}
puts "lef: [dict size $lef] signal pins"
compare LEF $lef

# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------
# Per view: pin directions, the related pins of combinational arcs, and
# the clock-to-output delays at the first table entry.
foreach {corner file} [list slow $slow_file typ $typ_file fast $fast_file] {
  set pins {}
  set through {}
  set launch {}
  set pin {}
  set kind {}
  set related {}
  set in_rise 0
  set library {}

  foreach line [split [slurp $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set cell $name }
    if {[regexp {^nom_(voltage|temperature)\s*:\s*([-\d.]+)} $line -> key value]} { dict set library $key $value }
    if {[regexp {^bus\s*\(} $line]} { set pin {} }
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
    if {$pin eq ""} continue
    if {[regexp {^direction\s*:\s*(\w+)} $line -> direction]} { dict set pins $pin $direction }
    if {[regexp {^timing\s*\(\s*\)} $line]} { set kind {}; set related {} }
    if {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> name]} { set related $name }
    if {[regexp {^timing_type\s*:\s*(\w+)} $line -> kind]} {
      if {$kind eq "combinational"} { dict lappend through $pin $related }
    }
    if {[regexp {^cell_rise\s*\(} $line]} { set in_rise 1; continue }
    if {$in_rise && [regexp {^values\s*\(\s*"([-\d.eE]+)} $line -> value]} {
      if {$kind eq "rising_edge"} { lappend launch $value }
      set in_rise 0
    }
  }

  if {![info exists cell] || $cell ne "bdu_slice"} { miss "$corner: no cell bdu_slice" }
  unset -nocomplain cell
  puts "$corner: [dict size $pins] pins, [dict size $through] outputs with combinational arcs, [llength $launch] clock-to-output arcs"
  compare "$corner Liberty" $pins

  # Operating point of the corner
  foreach key {voltage temperature} {
    set expected [dict get $corners $corner $key]
    if {![dict exists $library $key]} {
      miss "$corner: no nom_$key"
    } elseif {abs([dict get $library $key] - $expected) > 1e-6} {
      miss "$corner: nom_$key [dict get $library $key], the corner has $expected"
    }
  }

  # Feed-through arcs, bc_in_X to bc_out_X and cfg_in_X to cfg_out_X
  dict for {name direction} $rtl {
    if {![regexp {^(bc|cfg)_out_([a-z_]+)} $name -> group field]} continue
    if {$name in $constants} {
      if {[dict exists $through $name]} { miss "$corner: $name is listed as tied but has an arc" }
      continue
    }
    set sources {}
    if {[dict exists $through $name]} { set sources [dict get $through $name] }
    set matched [lsearch -all -inline -glob $sources "${group}_in_$field*"]
    if {![llength $matched]} {
      miss "$corner: no feed-through arc to $name from ${group}_in_$field"
    }
  }

  if {![llength $launch]} {
    miss "$corner: no clock-to-output arc"
    dict set launch_mean $corner 0
  } else {
    dict set launch_mean $corner [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  }
}

# ----------------------------------------------------------------------
# Corners in order
# ----------------------------------------------------------------------
# A view written with the wrong corner loaded shows as clock-to-output
# delays out of order.
set fast [dict get $launch_mean fast]
set typ  [dict get $launch_mean typ]
set slow [dict get $launch_mean slow]
puts [format "clock-to-output, mean of first entries: fast %.4f, typ %.4f, slow %.4f ns" $fast $typ $slow]
if {!($fast < $typ && $typ < $slow)} {
  miss "clock-to-output delays are not ordered fast < typ < slow"
}

if {$misses} {
  puts "FAIL: $misses misses"
  exit 1
}
puts "PASS"
