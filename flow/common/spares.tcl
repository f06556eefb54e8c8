# SPARE CELLS
# Clusters of spare gates and one spare scan flop, placed after global
# placement where the logic lies: one cluster at the centroid of the cells of
# each SPARE_TILE square that holds at least SPARE_MIN_CELLS cells, and more
# on the finer tiles of SPARE_DENSE (pattern, tile, least cells) where late
# changes are most likely. Each cluster has its own tie cells. Gates keep
# their outputs open. Every spare is dont_touch from here on, but the flop
# joins the clk tree and the tree builder stops at a dont_touch sink, so
# spare_release.tcl frees the flops just before the tree. The slice holds
# them again once its chains are stitched by leaf; the top leaves them free
# for hold padding at their scan inputs.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_recipe {INVx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AO22x1 1 XNOR2x1 1 AND2x2 1 SDFHx2 1}
set spare_flavour ASAP7_75t_R
set tile [expr {round($::env(SPARE_TILE) * $dbu)}]
set min_cells $::env(SPARE_MIN_CELLS)
set dense [expr {[info exists ::env(SPARE_DENSE)] ? $::env(SPARE_DENSE) : {}}]

# CELLS OF THE LOGIC
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  lappend logic [list [$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc spare_centroids {cells tile min_cells} {
  set tiles [dict create]
  foreach cell $cells {
    lassign $cell name x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $x $y]
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $min_cells} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend sites [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] [llength $points]]
  }
  return $sites
}

set sites [spare_centroids $logic $tile $min_cells]
set general [llength $sites]
foreach {pattern size least} $dense {
  set group [lmap cell $logic { if {![regexp $pattern [lindex $cell 0]]} continue; set cell }]
  set found [spare_centroids $group [expr {round($size * $dbu)}] $least]
  puts "Spares: [llength $found] clusters for $pattern ([llength $group] cells, tiles of $size um)"
  lappend sites {*}$found
}

# Cells left farther than SPARE_REACH from every site get a cluster of their
# own, farthest first, so that no cell of the level is out of reach.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
while 1 {
  set farthest ""
  set farthest_distance 0
  foreach cell $logic {
    lassign $cell name x y
    set nearest ""
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest [list $x $y 1]
    }
  }
  if {$farthest_distance <= $reach} break
  lappend sites $farthest
}

# CLUSTERS
# Cells of a cluster are laid side by side in the row of its site; the
# detailed placer legalizes them with the rest.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [$block findNet scan_en]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]
set count 0
set cluster 0
set area 0
foreach site $sites {
  lassign $site site_x site_y
  set prefix spare_$cluster
  set low [odb::dbNet_create $block ${prefix}_lo]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_$spare_flavour] ${prefix}_tielo]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set index 0
  foreach {type number} $spare_recipe {
    for {set copy 0} {$copy < $number} {incr copy} {
      set master [$db findMaster ${type}_$spare_flavour]
      if {$master eq "NULL"} {
        error "spare cell ${type}_$spare_flavour is not in the library"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $type]_$copy]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }
  set high [odb::dbNet_create $block ${prefix}_hi]
  set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_$spare_flavour] ${prefix}_tiehi]
  [$tie findITerm H] connect $high
  lappend cells $tie

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {max([$core xMin], min($site_x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($site_y, [$core yMax] - $row_height))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cluster
}
global_connect
puts [format "Spares: %d clusters (%d on the level's tiles of %s um), %d cells, %.1f um2, every cell within %s um" \
  $cluster $general $::env(SPARE_TILE) $count $area $::env(SPARE_REACH)]

# SCAN CHAINS
# Stitched again by location, so that each spare flop has its place in its
# clock's chain from now on.
source [file join [file dirname [info script]] scan_stitch.tcl]
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
