# SCAN ENABLE TREE
# Placement repair buffers scan_en as a chain along the strip, up to 25
# buffers deep. The chain is taken out and the enable is rebuilt as a tree:
# the sinks are split by location into clusters, each cluster gets a buffer
# at its centre, and the buffers are clustered again up to the port.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set enable [$block findNet scan_en]

set leaf_size 24
set leaf_span [expr {40 * $dbu}]
# Each branch level drives at most four buffers over a span that grows by
# steps, so no net of the tree is longer than a strong buffer can drive
# within the slew limit. The enable is constant in both modes, so the flow's
# repairs leave its nets alone.
set branch_size 4
set branch_spans [lmap span {80 150 250 350 500 700} { expr {$span * $dbu}}]
set leaf_cell [$db findMaster BUFx12f_ASAP7_75t_R]
set branch_cell [$db findMaster BUFx12f_ASAP7_75t_R]

# OLD BUFFERS
set sinks {}
set old_buffers {}
set pending [list $enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^INV} $cell]} {
      error "scan_en passes an inverter ([$inst getName]), which the tree would not keep"
    }
    if {[regexp {^(BUF|HB)} $cell]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $enable && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# CLUSTERS
# Recursive halving at the median of the longer side keeps each cluster
# compact, under a count and a span, and all clusters near the same size.
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y $iterm
}

proc split_points {points size span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]
}

proc drive_clusters {clusters cell level} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set xs [lmap point $cluster { lindex $point 0 }]
    set ys [lmap point $cluster { lindex $point 1 }]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    set buffer [odb::dbInst_create $block $cell scan_en_${level}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# TREE
# Instances and nets take different names, since a netlist reader keeps
# both in one namespace.
set points [lmap iterm $sinks { iterm_point $iterm }]
set inputs [drive_clusters [split_points $points $leaf_size $leaf_span] $leaf_cell leaf]
set levels 1
while {[llength $inputs] > 1} {
  set span [expr {$levels <= [llength $branch_spans] ? [lindex $branch_spans [expr {$levels - 1}]] : 1e12}]
  set inputs [drive_clusters [split_points $inputs $branch_size $span] $branch_cell branch$levels]
  incr levels
}
# The port's wire to the centre would be driven by the pad's buffer alone,
# so the tree's root stands beside the pin, and repeaters about every 100 um
# carry the trunk from there to the top of the tree.
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set pin_y [$core yMin]
lassign [lindex $inputs 0] top_x top_y top_pin
set stages [expr {int(ceil((abs($top_x - $pin_x) + abs($top_y - $pin_y)) / (100.0 * $dbu)))}]
set load $top_pin
for {set stage $stages} {$stage >= 0} {incr stage -1} {
  set x [expr {round($pin_x + ($top_x - $pin_x) * $stage / double($stages + 1))}]
  set y [expr {round($pin_y + ($top_y - $pin_y) * $stage / double($stages + 1))}]
  set repeater [odb::dbInst_create $block $branch_cell scan_en_trunk_buffer_$stage]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block scan_en_trunk_$stage]
  [$repeater findITerm Y] connect $trunk
  $load disconnect
  $load connect $trunk
  set load [$repeater findITerm A]
  incr levels
}
$load connect $enable

# LONG BRANCHES
# A net of the upper levels can still reach loads several hundred um away.
# Each load further than 150 um from its driver gets its own chain of
# repeaters along the way.
set reach [expr {150 * $dbu}]
set repeaters 0
foreach net [$block getNets] {
  if {![string match scan_en* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} continue
    set stages [expr {int(ceil($distance / double($reach))) - 1}]
    set load $iterm
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set repeater [odb::dbInst_create $block $branch_cell scan_en_repeater_buffer_$repeaters]
      $repeater setLocation [expr {round($driver_x + ($x - $driver_x) * $stage / double($stages + 1))}] \
        [expr {round($driver_y + ($y - $driver_y) * $stage / double($stages + 1))}]
      $repeater setPlacementStatus PLACED
      set segment [odb::dbNet_create $block scan_en_repeater_$repeaters]
      [$repeater findITerm Y] connect $segment
      $load disconnect
      $load connect $segment
      set load [$repeater findITerm A]
      incr repeaters
    }
    $load connect $net
  }
}

set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] scan_en_*]]
puts "Scan enable: [llength $old_buffers] repair buffers removed, $buffers tree buffers in $levels levels, $repeaters of them repeaters, for [llength $sinks] sinks"
detailed_placement
