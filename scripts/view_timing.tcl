# ======================================================================
# view_timing.tcl : port arcs of a final layout at one corner
# ======================================================================

# Settings come from the environment: TIMING_ODB, TIMING_LIBS, TIMING_SPEF,
# TIMING_SDC, TIMING_OUT, PLATFORM_DIR.

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------
# Constraints without port budgets or drivers
# ----------------------------------------------------------------------
# The views are written without set_driving_cell, and every arc is
# measured from a port budget of zero, so those commands are dropped.
set handle  [open $::env(TIMING_SDC)]
set text    [read $handle]
close $handle

set kept    {}
set command {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} continue
  if {![regexp {^\s*set_(driving_cell|input_delay|output_delay)\M} $command]} { append kept $command }
  set command {}
}

set probe_sdc [file rootname $::env(TIMING_OUT)].sdc
set handle [open $probe_sdc w]
puts -nonewline $handle $kept
close $handle

set ::clock_tree_built 1
read_sdc $probe_sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set rows {}
proc row {kind pin related value} {
  lappend ::rows [format "%s\t%s\t%s\t%.5f" $kind $pin $related $value]
}

# ----------------------------------------------------------------------
# Clocks and ports
# ----------------------------------------------------------------------
set clock_port {}
set period {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    dict set clock_port $name [get_full_name $source]
  }
  dict set period $name [get_property $clock period]
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_port]} { lappend inputs $port }
}
set outputs [all_outputs]

# ----------------------------------------------------------------------
# Minimum period
# ----------------------------------------------------------------------
# Register to register in the clock's own path group, with the
# constraints' own uncertainty and derates. Crossings under a max-delay
# exception share the group and are passed over. A timing model's
# minimum period also covers the recovery checks of the clock's own
# registers, which lie in the asynchronous group.
proc own_clock_path {ends} {
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    if {[$end is_path_delay] || [$end is_latch_check] || $clock eq "" || [get_property $end startpoint_clock] ne $clock} continue
    return $end
  }
  return ""
}

foreach name [dict keys $clock_port] {
  set worst {}
  set data [own_clock_path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                              -path_delay max -path_group $name -group_path_count 200 -sort_by_slack]]
  if {$data ne ""} { lappend worst [expr {[dict get $period $name] - [get_property $data slack]}] }
  set recovery {}
  foreach end [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 5000 -sort_by_slack] {
    if {[get_property $end endpoint_clock] eq [get_clocks $name]} { lappend recovery $end }
  }
  set async [own_clock_path $recovery]
  if {$async ne ""} { lappend worst [expr {[dict get $period $name] - [get_property $async slack]}] }
  if {[llength $worst]} {
    row min_period [dict get $clock_port $name] [dict get $clock_port $name] [tcl::mathfunc::max {*}$worst]
  }
}

# ----------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------
# The views carry neither uncertainty nor external load, so both are set
# to zero before the arcs are read.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 $outputs
foreach name [dict keys $clock_port] {
  set_input_delay 0 -clock $name -add_delay $inputs
}

# Outputs get their budgets only after this, so that the worst path from
# an input ends at a register or a clock gate. A path that a max-delay
# exception bounds is listed apart, since its slack is not a setup arc.
foreach port $inputs {
  foreach {delay kind} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 10] {
      set clock [get_property $end endpoint_clock]
      if {$clock eq "" || [get_property $end startpoint_clock] ne $clock} continue
      set name [get_name $clock]
      set slack [get_property $end slack]
      set value [expr {$kind eq "setup" ? [dict get $period $name] - $slack : -$slack}]
      set label [expr {[$end is_path_delay] ? "${kind}_bounded" : $kind}]
      set key [list $label [dict get $clock_port $name]]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
    }
    dict for {key value} $worst { row [lindex $key 0] [get_full_name $port] [lindex $key 1] $value }
  }
}

foreach name [dict keys $clock_port] {
  set_output_delay 0 -clock $name -add_delay $outputs
}

# ----------------------------------------------------------------------
# Output delays
# ----------------------------------------------------------------------
# The views scale their delays by the derates of the level above, so
# delays are read without them.
unset_timing_derate

set clock_pins [all_registers -clock_pins]
foreach port $outputs {
  set pin [get_full_name $port]
  foreach {delay kind} {max clock_out_max min clock_out_min} {
    foreach end [find_timing_paths -from $clock_pins -to $port -path_delay $delay -group_path_count 1] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} continue
      row $kind $pin [dict get $clock_port [get_name $clock]] [get_property $end arrival]
    }
  }
  foreach {delay kind} {max through_max min through_min} {
    set worst {}
    foreach end [find_timing_paths -from $inputs -to $port -path_delay $delay \
                   -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set source [get_full_name [get_property $end startpoint]]
      set arrival [get_property $end arrival]
      if {![dict exists $worst $source]
          || ($delay eq "max" && $arrival > [dict get $worst $source])
          || ($delay eq "min" && $arrival < [dict get $worst $source])} {
        dict set worst $source $arrival
      }
    }
    dict for {source arrival} $worst { row $kind $pin $source $arrival }
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
set handle [open $::env(TIMING_OUT) w]
puts $handle "kind\tpin\trelated\tvalue_ns"
puts $handle [join $rows "\n"]
close $handle
puts "view_timing: [llength $rows] arcs of [[ord::get_db_block] getName] from [file tail $::env(TIMING_SPEF)]"
