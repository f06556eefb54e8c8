source $::env(FLOORPLAN_PLAN)

# Members are found by the start of their flat names, with the netlist's
# escapes taken out (u_detect.u_combiner.g_column[0].u_column.).
proc make_region {name type box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  if {[llength $members] == 0} {
    error "region $name matches no instance"
  }
  puts "Region $name: [llength $members] instances"
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc add_region {name type box prefixes} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  make_region $name $type $box $members
}

# SEQUENCER
# The winner loop and the indication registers stay in one fence at the
# centre of the strip, under the sr_ pins. The fence keeps other logic out so
# that its free area remains for the hysteresis change.
add_region sequencer EXCLUSIVE $::floorplan_sequencer \
  {u_detect.u_sequencer. u_detect.sr_ u_detect.cca_hold_q}

# COMBINER FIRST LEVEL
# Each column's adders sit in the strip above their own two slices.
foreach box $::floorplan_combiners column {0 1 2 3} {
  add_region combiner_column$column INCLUSIVE $box "u_detect.u_combiner.g_column\[$column\].u_column."
}

# COMBINER PAIRS
# Synthesis gives the pair adders' gates no name of their own, so they are
# found as the fan-in of the west_ and east_ registers. The walk stays in the
# combiner and stops at registers, so the columns and the total stay out.
proc fanin_gates {registers scope} {
  set found [dict create]
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        set gate_name [plain_name $gate]
        if {[dict exists $found $gate_name]} continue
        if {[string first $scope $gate_name] != 0} continue
        if {[regexp {^(DFF|SDF|ASYNC)} [[$gate getMaster] getName]]} continue
        dict set found $gate_name $gate
        lappend queue $gate
      }
    }
  }
  dict values $found
}

foreach box $::floorplan_pairs side {west east} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "u_detect.u_combiner.${side}_" [plain_name $inst]] == 0} {
      lappend registers $inst
    }
  }
  make_region combiner_$side INCLUSIVE $box [concat $registers [fanin_gates $registers u_detect.u_combiner._]]
}

# REPLAY OUTPUT
add_region replay_output INCLUSIVE $::floorplan_replay {u_replay.u_fifo. u_replay.u_skid.}
