# SCAN STITCH
# One chain per clock domain, ordered by location after the first global
# placement: the core is cut into columns 10 um wide, walked west to east and
# up and down in turn. SCAN_CHAINS pairs each clock with its chain number.
# A synchronizer's first stage is always followed by its own second stage, so
# the chain adds no reader to the first stage.
#
# Once the clock tree is built, the chains are stitched again with
# ::scan_order_by_leaf set: each clock leaf's flops then follow one another,
# nearest first, and the leaves follow by the same rule from the scan input.
# A link inside one leaf sees no skew and needs no hold padding, so only one
# link a leaf crosses between leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

proc stitch_driver_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set cell [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $cell]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $cell]} { return "" }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc stitch_order {a b} {
  lassign $a column_a y_a
  lassign $b column_b y_b
  if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
  if {$column_a % 2 == 0} { return [expr {$y_a - $y_b}] }
  return [expr {$y_b - $y_a}]
}

proc stitch_bterm_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Nearest unvisited item from a point; items are {x y payload}.
proc stitch_nearest {items x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc stitch_order_by_leaf {block keyed start} {
  set leaves [dict create]
  foreach unit $keyed {
    set members [lindex $unit 2]
    set inst [$block findInst [lindex $members 0]]
    lassign [$inst getLocation] x y
    dict lappend leaves [stitch_leaf $inst] [list $x $y $unit]
  }

  set groups {}
  dict for {leaf units} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $units {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    set count [llength $units]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $units]
  }

  lassign $start x y
  set ordered {}
  while {[llength $groups] > 0} {
    set index [stitch_nearest $groups $x $y]
    set units [lindex $groups $index 2]
    set groups [lreplace $groups $index $index]
    while {[llength $units] > 0} {
      set next [stitch_nearest $units $x $y]
      lassign [lindex $units $next] x y unit
      set units [lreplace $units $next $next]
      lappend ordered $unit
    }
  }
  return $ordered
}

set domain [dict create]
foreach {clock chain} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

foreach {clock chain} $::env(SCAN_CHAINS) {
  set flops [lmap {name own} $domain { if {$own ne $clock} continue; set name }]
  set first_stages [dict create]
  set second_stages [dict create]
  foreach name $flops {
    set source [stitch_driver_flop [[$block findInst $name] findITerm D]]
    if {$source eq ""} continue
    set source_clock [expr {[dict exists $domain [$source getName]] ? [dict get $domain [$source getName]] : ""}]
    if {$source_clock ne $clock} {
      dict set first_stages $name {}
    } else {
      dict set second_stages $name [$source getName]
    }
  }

  # A unit is a flop, or a first stage followed by the flops that it feeds.
  set followers [dict create]
  foreach name $flops {
    if {[dict exists $second_stages $name] && [dict exists $first_stages [dict get $second_stages $name]]} {
      dict lappend followers [dict get $second_stages $name] $name
    }
  }
  set keyed {}
  foreach name $flops {
    if {[dict exists $second_stages $name] && [dict exists $first_stages [dict get $second_stages $name]]} continue
    set members [list $name]
    if {[dict exists $followers $name]} {
      lappend members {*}[dict get $followers $name]
    }
    lassign [[$block findInst $name] getLocation] x y
    lappend keyed [list [expr {$x / $column_width}] $y $members]
  }

  set chain_in [$block findBTerm "scan_in\[$chain\]"]
  if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
    set keyed [stitch_order_by_leaf $block $keyed [stitch_bterm_location $chain_in]]
  } else {
    set keyed [lsort -command stitch_order $keyed]
  }
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$chain_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $chain_in connect $previous
  }
  set length 0
  set crossings 0
  set last_leaf ""
  foreach unit $keyed {
    foreach name [lindex $unit 2] {
      set inst [$block findInst $name]
      set leaf [stitch_leaf $inst]
      if {$length > 0 && $leaf ne $last_leaf} { incr crossings }
      set last_leaf $leaf
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$length"]
        $output connect $previous
      }
      incr length
    }
  }

  # The scan output was tied low in synthesis; the chain's last flop takes over.
  # Stitched again after placement, the chain keeps the port's own buffer and
  # drives it from the new last flop.
  set tied [$chain_out getNet]
  set port_buffer ""
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] connect $previous
  } elseif {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $chain_out disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  if {$port_buffer eq ""} {
    $chain_out connect $previous
  }
  puts "Scan chain $chain on $clock: $length flops, $crossings links between clock nets, [dict size $first_stages] synchronizer first stages kept with their second stages"
}
