# ======================================================================
# extract.tcl : wire parasitics of a routed layout
# ======================================================================

# Runs in the open OpenROAD, since sign-off extracts with its OpenRCX and
# the router's own extraction read up to 10% less load on long nets.
# Settings come from the environment: EXTRACT_LEFS, EXTRACT_DEF,
# EXTRACT_RULES, EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Cut resistances come from the technology LEF.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance] ohm" }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
