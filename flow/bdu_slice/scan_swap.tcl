# ======================================================================
# scan_swap.tcl : every register becomes its scan twin
# ======================================================================

# The scan twins have two more pins than the plain flops, so each
# register is rebuilt under its own name rather than given a new master.
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} { utl::error FLW 101 "no port $::env(SCAN_ENABLE_PORT)" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue

  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  [$scan findITerm SCE] connect $enable_net

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Registers left without a twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  utl::error FLW 102 "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}

puts "scan swap: $swapped registers now scan flops, scan enable on [$enable_net getName]"
