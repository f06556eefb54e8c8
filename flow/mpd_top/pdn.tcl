source $::env(FLOORPLAN_PLAN)

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 STRAPS
# The straps run north and south over every slice and cross its M6 supply
# straps. The chip grid feeds them from above at points on these straps.
set strap_spacing [expr {$::floorplan_strap_pitch / 2 - $::floorplan_strap_width}]
add_pdn_stripe -grid top -layer M7 -width $::floorplan_strap_width -spacing $strap_spacing \
  -pitch $::floorplan_strap_pitch -offset $::floorplan_strap_offset -starts_with POWER
# pdngen stacks the M6 to M7 cuts closer than the rule deck allows, so the
# cut pitch is widened.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mpd_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
