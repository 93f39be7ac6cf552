# ======================================================================
# scan_swap.tcl : every register becomes its scan twin
# ======================================================================

# Runs before the power grid: the flow's own scan_replace crashes on this
# kit once the grid is built, so the swap is done in the database.
set block [ord::get_db_block]
set db    [ord::get_db]

set twin [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in [$block getName]"
}

# The scan twin has two more pins, which swapMaster refuses: each flop is
# rebuilt under its own name with the old connections.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twin $plain]} continue
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twin $plain]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  # Scan input loops back on the flop's own Q until the chains are stitched
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan findITerm SCD] connect [$q getNet]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && [$master getType] eq "CORE" &&
      ![string match sg13g2_sdf* $name] && ![string match sg13g2_*lgcp* $name]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "bdu: $swapped registers swapped to scan flops"
if {[llength $left]} {
  puts "bdu: sequential cells without a scan twin: [join $left {, }]"
}
