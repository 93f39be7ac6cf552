# ======================================================================
# pdn.tcl : slice power grid, Metal1 rails to TopMetal1 supply pins
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# The SRAM array supply joins the core supply; the slice has one domain.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# TopMetal1 straps are the slice's supply pins. They run the full height,
# so the top level's straps continue through them on the same pitch.
# The rails join them by via stacks. Metal5 straps in the logic column
# would run parallel to the rails without joining them, and the grid
# generator's channel repair refuses them, so Metal5 serves the SRAMs only.
set strap_pitch $::env(SLICE_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
# The first strap stands at the west edge, on a TopMetal1 track. At twice
# this pitch, with the first strap 18 um in, the rails of the west rows
# dropped 3.9% at placement.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch $strap_pitch -offset 2.00 \
  -spacing [expr {$strap_pitch / 2 - 2.20}] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# Metal5 straps cross each macro's Metal4 supply stripes. The pitch is
# below the 18.9 um of the shortest VDDARRAY! stripe, so every stripe
# meets a strap of its net.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 12.00 -offset 3.00 -spacing 4.40

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
