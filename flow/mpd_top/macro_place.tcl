source $::env(FLOORPLAN_PLAN)

# SLICES
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpd_slice"} continue
  set name [$inst getName]
  if {![dict exists $::floorplan_slices $name]} {
    error "slice instance $name has no place in the floorplan"
  }
  place_macro -macro_name $name -location [dict get $::floorplan_slices $name] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}
if {[llength $placed] != [dict size $::floorplan_slices]} {
  error "placed [llength $placed] slices, the floorplan has [dict size $::floorplan_slices]"
}

# CHANNELS
# Rows shorter than 14 um beside a slice get no tap, so the rows in the
# channels between columns and in the west margin are removed and those
# channels carry wires only.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14
