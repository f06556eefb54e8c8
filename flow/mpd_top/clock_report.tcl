# CLOCK ARRIVALS
# Late rising arrival at every clock pin, by group: the top's own registers,
# those on port paths, and the slices' clock pins. A slice's registers are
# clocked later than its pin by the insertion delay in its view, which is
# added here from the view's max_clock_tree_path arc.
proc clock_tree_path {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set arc [string first "timing_type : max_clock_tree_path" $text $start]
  if {$arc < 0 || ![regexp -start $arc {values\("([0-9.]+),} $text -> delay]} {
    error "$lib_file has no max_clock_tree_path on $pin_name"
  }
  return $delay
}

proc arrival_line {label values} {
  if {![llength $values]} {
    return [format "  %-22s %5d" $label 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  format "  %-22s %5d %8.1f %8.1f %8.1f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Registers that launch to an output or capture from an input, found from
# the worst path of each port, so that the scan chains do not count.
set port_registers [dict create]
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk fe_clk}} continue
  set name
}]]
foreach path_end [concat [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] \
                    [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1]] {
  foreach end {startpoint endpoint} {
    set pin [get_property $path_end $end]
    if {[get_property -quiet $pin direction] eq ""} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set port_registers [get_full_name $cell] {}
    }
  }
}

foreach clock {clk fe_clk} {
  set own {}
  set port {}
  set slice {}
  set effective {}
  set insertion [clock_tree_path $::env(VIEW_LIB) $clock]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_slice* $instance] && [get_property $pin name] ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match u_slice* $instance]} {
      lappend slice $arrival
      lappend effective [expr {$arrival + $insertion}]
    } elseif {[dict exists $port_registers $instance]} {
      lappend port $arrival
    } else {
      lappend own $arrival
    }
  }
  set everything [concat $own $port]
  set sum 0.0
  foreach value $everything {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {[llength $everything] ? $sum / [llength $everything] : 0.0}]
  puts "Clock $clock (ps)         count      min     mean      max"
  puts [arrival_line "top registers" $own]
  puts [arrival_line "port registers" $port]
  puts [arrival_line "slice pins" $slice]
  puts [arrival_line "slice registers" $effective]
  set worst 0.0
  foreach value $port {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  puts [format "  port registers from the mean: %.1f ps, slice registers from the mean: %+.1f to %+.1f ps" $worst \
    [expr {[llength $effective] ? [tcl::mathfunc::min {*}$effective] - $mean : 0}] \
    [expr {[llength $effective] ? [tcl::mathfunc::max {*}$effective] - $mean : 0}]]
}
