# SCAN STITCH
# One chain per clock domain, ordered by location after the first global
# placement: the core is cut into columns 10 um wide, walked west to east and
# up and down in turn. SCAN_CHAINS pairs each clock with its chain number.
# A synchronizer's first stage is always followed by its own second stage, so
# the chain adds no reader to the first stage.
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
  set keyed [lsort -command stitch_order $keyed]

  set chain_in [$block findBTerm "scan_in\[$chain\]"]
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$chain_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $chain_in connect $previous
  }
  set length 0
  foreach unit $keyed {
    foreach name [lindex $unit 2] {
      set inst [$block findInst $name]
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
  set tied [$chain_out getNet]
  if {$tied ne "NULL"} {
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
  $chain_out connect $previous
  puts "Scan chain $chain on $clock: $length flops, [dict size $first_stages] synchronizer first stages kept with their second stages"
}
