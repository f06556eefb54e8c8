# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, driven from a net
# of the register tree: SRAM_CLOCK_LEVELS levels above the input of the
# nearest leaf buffer. The level is chosen so that the bank is clocked with
# the registers that write it, and its inputs need no more hold padding than
# a register's. A leaf behind a clock gate is never chosen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL"} continue
  lappend leaves [list $inst $parent [clock_root $parent]]
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst parent leaf_root
    if {$leaf_root ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree without a clock gate for SRAM $name"
  }
  lassign $best leaf parent
  set levels [expr {[info exists ::env(SRAM_CLOCK_LEVELS)] ? $::env(SRAM_CLOCK_LEVELS) : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the keep-out; the legalizer takes it from there.
  set sram_box [$sram getBBox]
  set gap [expr {3 * $dbu}]
  if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
    set x [expr {[$sram_box xMin] - $gap - [[$leaf getMaster] getWidth]}]
  } else {
    set x [expr {[$sram_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on %s, beside leaf %s (%.1f um away), tapped from %s" $name [$net getName] [$leaf getName] [expr {$best_distance / double($dbu)}] [$parent getName]]
  incr count
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most links
# joined flops of different leaves and needed hold padding. They are stitched
# again now, leaf by leaf, with the same ports and members.
set ::scan_order_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE FLOPS
# They are free for the tree builder and the stitch; no repair may touch them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# HOLD CLASSES
source [file join [file dirname [info script]] hold_classes.tcl]
set hold_target $::env(HOLD_SLACK_MARGIN)
set hold_before [hold_classes_collect $hold_target]
hold_classes_table $hold_before "after the tree, under $hold_target ps"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
hold_buffer_classes $hold_before hold* "after the tree's repair"
hold_classes_table [hold_classes_collect $hold_target] "after the tree's repair, under $hold_target ps"
