# SRAM PAIRS
# The four history banks stand upright in two back-to-back pairs, flush with the
# core's south edge. A fakeram_256x128 has all its pins on its west edge in R0
# and on its east edge in MY, so each pair faces a side strip and the centre,
# where the correlator and sums sit. The side strips are kept to 15 um of rows,
# just over the 14 um that a row needs for its taps, since they hold only the
# input drivers and hold buffers of the outer banks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set side_strip 17.0 ;# um between the core edge and a pair, keep-out included

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "expected four SRAM banks in the slice, found [llength $rams]: $rams"
}

# place_macro puts each macro on its pin tracks, which can move it by a few
# nm, so the mirrored bank starts one site past the edge where its partner
# actually ended.
proc place_bank {block name x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  set site_width 0.054
  set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "SRAM $name at ([expr {[[$inst getBBox] xMin] / double($dbu)}], $y) $orientation"
  return [expr {[[$inst getBBox] xMax] / double($dbu) + $site_width}]
}

set ram_width [expr {[[[$block findInst [lindex $rams 0]] getMaster] getWidth] / double($dbu)}]
set west_end [place_bank $block [lindex $rams 0] [expr {$core_lx + $side_strip}] $core_ly R0]
place_bank $block [lindex $rams 1] $west_end $core_ly MY
set east_end [place_bank $block [lindex $rams 2] [expr {$core_ux - $side_strip - 2 * $ram_width - 0.054}] $core_ly R0]
place_bank $block [lindex $rams 3] $east_end $core_ly MY

# KEEP-OUTS
# A hard placement blockage covers each pair with its 2 um halo, so global
# placement keeps cells out of it as the legalizer's row cuts do later.
set halo 2.0
foreach ram $rams {
  set box [[$block findInst $ram] getBBox]
  set keep [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}
