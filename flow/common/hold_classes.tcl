# HOLD ENDPOINT CLASSES
# Every endpoint under the hold repair target is put into one class by the
# structure of its worst path, so that each class can be fixed at its cause:
#   scan_same_leaf   scan link between flops of one clock leaf
#   scan_cross_leaf  scan link between flops of different leaves
#   direct           register to register with no cell between them
#   sram             into or out of an SRAM
#   port             from an input or to an output
#   logic            every other path
# The table gives each class's endpoints, worst slack and total shortfall
# against the target. hold_buffer_classes charges each hold buffer to the
# class of the first listed endpoint that it pads, or to met_before where
# every endpoint behind it met the target before the repair.

proc hold_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} { return [$net getName] }
    }
  }
  return ""
}

# The database's instance behind a timing pin, or NULL for a port.
proc hold_db_inst {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0} {
    return NULL
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc hold_classes_collect {target} {
  set ::hold_classes_target $target
  set classes [dict create]
  set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set points [get_property $path points]

    set start_inst [hold_db_inst [get_property $path startpoint]]
    set end_inst [hold_db_inst [get_property $path endpoint]]
    set start_leaf [expr {$start_inst eq "NULL" ? "" : [hold_clock_net $start_inst]}]
    set end_leaf [expr {$end_inst eq "NULL" ? "" : [hold_clock_net $end_inst]}]

    if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
      set class port
    } elseif {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
      set class sram
    } elseif {[file tail $end] eq "SI"} {
      set class [expr {$start_leaf eq $end_leaf ? "scan_same_leaf" : "scan_cross_leaf"}]
    } elseif {[llength $points] <= 2} {
      set class direct
    } else {
      set class logic
    }
    if {$end_inst ne "NULL"} {
      set end "[$end_inst getName]/[file tail $end]"
    }
    dict set classes $end [list $class $slack $start_leaf $end_leaf]
  }
  return $classes
}

proc hold_classes_table {classes title} {
  set names {scan_same_leaf scan_cross_leaf direct sram port logic}
  puts "HOLD CLASSES $title"
  puts [format "  %-16s %8s %10s %12s" class endpoints "worst ps" "short ps"]
  foreach name $names {
    set count 0
    set worst ""
    set total 0.0
    dict for {end entry} $classes {
      lassign $entry class slack
      if {$class ne $name} continue
      incr count
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      set total [expr {$total + $slack - $::hold_classes_target}]
    }
    set worst_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts [format "  %-16s %8d %10s %12.1f" $name $count $worst_text $total]
  }
  set ranked [lsort -real -index 1 [lmap {end entry} $classes {list $end [lindex $entry 1] [lindex $entry 0]}]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry end slack class
    puts [format "  worst: %-16s %7.1f %s" $class $slack $end]
  }
}

# A hold buffer is followed through further buffers and logic, up to eight
# cells deep, to the register, SRAM and port pins that it feeds.
proc hold_buffer_sinks {inst} {
  set sinks {}
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG)} [$master getName]]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {$depth < 8 && ![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] {}
          lappend queue [list $load [expr {$depth + 1}]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
      }
    }
  }
  return $sinks
}

proc hold_buffer_classes {classes pattern title} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set class met_before
    foreach sink [hold_buffer_sinks $inst] {
      if {[dict exists $classes $sink]} {
        set class [lindex [dict get $classes $sink] 0]
        break
      }
    }
    dict incr counts $class
  }
  puts "HOLD BUFFERS $title"
  foreach name {scan_same_leaf scan_cross_leaf direct sram port logic met_before} {
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    puts [format "  %-16s %8d" $name $count]
  }
}
