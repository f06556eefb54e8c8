source $::env(FLOORPLAN_PLAN)

# Members are found by the start of their flat names, with the netlist's
# escapes taken out (u_detect.u_combiner.g_column[0].u_column.).
proc add_region {name type box prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name matches no instance"
  }
  puts "Region $name: $members instances"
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

# REPLAY OUTPUT
add_region replay_output INCLUSIVE $::floorplan_replay {u_replay.u_fifo. u_replay.u_skid.}
