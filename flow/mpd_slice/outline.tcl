# OUTLINE
# Utilization counts standard cells and SRAMs over the core, and the target is
# 52% in the placed slice. The cells grow by about 17% after this point (scan
# flops 6%, taps 7%, repair buffers), so the core is sized for the grown area.
# The core stays near 2:1 and at least 98 um tall: 84 um of SRAM and a north
# strip of 14 um for the output registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target 0.52
set growth 1.17
set core_area [expr {($cell_area * $growth + $sram_area) / $target}]

set site_width 0.054
set row_height 0.27
set rows [expr {max(363, round(sqrt($core_area / 2.0) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]

# The margin is a whole number of rows and sites, so the core lies on both grids.
set margin 2.16
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" $cell_area $sram_area $width $height]
