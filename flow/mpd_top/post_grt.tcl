# SLEW AFTER HOLD REPAIR
# Hold repair comes after the flow's slew repair and puts delay cells of the
# least drive on long nets, such as the south row's sums on their way up to
# the strip, where they break the slew limit. Each such net gets a buffer
# right behind its delay cell, and the changed nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drive_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set longest [expr {40 * $dbu}]

global_route -start_incremental
set count 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $longest} continue
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $drive_cell slew_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block slew_net_$count]
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  incr count
}
puts "Slew after hold repair: $count long nets of delay cells buffered"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
