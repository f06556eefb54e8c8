# PORT TABLES
# Characterizes every port of a level on its flat netlists and sign-off
# parasitics, one mode and corner a session, for scripts/view_tables.py.
# Rows of TABLE_OUT, times in ps:
#   transitions T...          index of the check tables
#   loads C...                index of the delay tables (fF)
#   check PORT CLOCK setup|hold rise|fall V...
#   delay PORT CLOCK late|early rise|fall V...
#   slew PORT late|early rise|fall V...
# A check holds the timer's definition of a model's arc (data arrival less
# the capturing clock's latency, plus the check), with the level's derates.
# A delay is the output's arrival with the level's derates, divided by the
# constraints' own derate of every cell and net, which the chip's timer
# applies to the arc again.
source [file join [file dirname [info script]] flat_design.tcl]

set level $::env(TABLE_LEVEL)
set mode $::env(TABLE_MODE)
set corner $::env(TABLE_CORNER)
set signoff $::env(TABLE_SIGNOFF)
set slice_signoff [expr {[info exists ::env(TABLE_SLICE)] ? $::env(TABLE_SLICE) : ""}]
set sdc $::env(TABLE_SDC)
set transitions $::env(TABLE_TRANSITIONS)
set loads $::env(TABLE_LOADS)
set out $::env(TABLE_OUT)
file delete -force $out

proc fail {message} {
  puts "PORT TABLES FAIL: $message"
  exit 1
}

read_flat_design $level $signoff $slice_signoff $mode $corner
set budgets [signoff_budgets $signoff/timing/$mode/$corner/sta.tsv]
set port_clock [dict create]
foreach budget $budgets {
  dict set port_clock [lindex $budget 5] [lindex $budget 2]
}

# CONSTRAINTS
# Uncertainty is not part of a model's arc, so it is set to zero here.
set copy [file rootname $out].sdc
set environment [constraints_copy $sdc $copy]
set derates [dict create]
set channel [open $copy]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
    dict set derates $side $kind $value
  }
}
close $channel
foreach side {early late} {
  if {![dict exists $derates $side cell_delay] || ![dict exists $derates $side net_delay]
      || [dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
    fail "$sdc has no single $side derate of every cell and net"
  }
}
source $copy
if {$level ne "mpd_slice"} {
  slice_derates $::env(TABLE_SLICE_SDC)
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The clock ports keep the budget's driving cell, so the tree is timed from
# the slew that the chip's timer sees at the pin. Each arc counts from the
# clock's arrival behind the driving cell, at the loads of the port's net,
# where the chip's timer has it at the view's pin.
set clock_ports {}
set data_inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    lappend clock_ports $port
  } elseif {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend data_inputs $port
  }
}
foreach driver [dict get $environment set_driving_cell] {
  {*}$driver $clock_ports
}
flat_analysis
set ::clock_tree_built 1

# A read of the parasitics times the whole level again, so the first load is
# set before the first read.
set outputs [all_outputs]
set_load [lindex $loads 0] $outputs
read_flat_parasitics
set port_spef [file rootname $out].ports.spef
write_port_spef $::flat_spef $port_spef

sta::worst_slack_cmd max
set clock_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources"
  }
  set iterator [[lindex $sources 0] connected_pin_iterator]
  set loads_of_port {}
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load]} {
      lappend loads_of_port $pin
    }
  }
  $iterator finish
  if {![llength $loads_of_port]} {
    fail "the port of clock $name drives nothing"
  }
  foreach side {max min} {
    set arrivals {}
    foreach pin $loads_of_port {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
      if {$path eq "NULL"} {
        fail "no arrival of $name at [get_full_name $pin]"
      }
      lappend arrivals [expr {1e12 * [$path arrival]}]
    }
    dict set clock_arrival $name $side [tcl::mathfunc::$side {*}$arrivals]
  }
}

proc first_of_each_bus {ports} {
  set seen [dict create]
  set sample {}
  foreach port $ports {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    if {![dict exists $seen $bus]} {
      dict set seen $bus 1
      lappend sample $port
    }
  }
  return $sample
}
# INPUTS
# Each input gets a delay of zero on a virtual twin of its budget's clock.
# The worst slack at the port then gives the arc: the period less the slack
# for setup, the negated slack for hold, each moved from the clock's source
# to its pin. Ports without a budget, and those bounded by set_max_delay
# -ignore_clock_latency (the resets), are timed path by path against every
# clock, as the model writer does, and the latter keep the capturing clock's
# latency in their setup arcs, since no clock arrival offsets it at the chip.
set unlatched {}
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend unlatched {*}$names
  }
}
close $channel

set clocks [all_clocks]
foreach clock $clocks {
  set twin twin_[get_name $clock]
  create_clock -name $twin -period [get_property $clock period]
  group_path -name $twin -from [get_clocks $twin]
}
set vertex_ports {}
set path_ports {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[dict exists $port_clock $name] && $name ni $unlatched} {
    set_input_delay 0 -clock [get_clocks twin_[dict get $port_clock $name]] $port
    lappend vertex_ports $port
  } else {
    foreach clock $clocks {
      set_input_delay 0 -clock [get_clocks twin_[get_name $clock]] -add_delay $port
    }
    lappend path_ports $port
  }
}

proc check_arcs {ports} {
  set arcs [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_path_delay]} continue
          set clock [get_name [$end target_clk]]
          if {[get_name [get_property $end startpoint_clock]] ne "twin_$clock"} continue
          set data [expr {1e12 * [$end data_arrival_time]}]
          set latency [expr {1e12 * [$end target_clk_delay]}]
          set check [expr {1e12 * [$end margin]}]
          if {$side eq "max"} {
            set value [expr {$data - $latency + $check}]
            if {$name in $::unlatched} {
              set value [expr {$value + $latency}]
            } else {
              set value [expr {$value + [dict get $::clock_arrival $clock min]}]
            }
          } else {
            set value [expr {$latency - $data + $check - [dict get $::clock_arrival $clock max]}]
          }
          set key [list $name $clock [expr {$side eq "max" ? "setup" : "hold"}] $rf]
          if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
            dict set arcs $key $value
          }
        }
      }
    }
  }
  return $arcs
}

proc vertex_arcs {ports} {
  set arcs [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set clock [dict get $::port_clock $name]
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      set slack [port_slack $port slack_max_$rf]
      if {$slack ne ""} {
        dict set arcs [list $name $clock setup $rf] [expr {$period - $slack + [dict get $::clock_arrival $clock min]}]
      }
      set slack [port_slack $port slack_min_$rf]
      if {$slack ne ""} {
        dict set arcs [list $name $clock hold $rf] [expr {-$slack - [dict get $::clock_arrival $clock max]}]
      }
    }
  }
  return $arcs
}

set checks [dict create]
set first 1
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  sta::worst_slack_cmd max
  set arcs [dict merge [vertex_arcs $vertex_ports] [check_arcs $path_ports]]
  # The slack of the port must repeat the worst path's arc, on the first
  # port of each bus.
  if {$first} {
    set sample [check_arcs [first_of_each_bus $vertex_ports]]
    dict for {key value} $sample {
      if {![dict exists $arcs $key]} {
        fail "no slack at the port for the arc [join $key]"
      }
      if {abs([dict get $arcs $key] - $value) > 0.01} {
        fail "arc [join $key] is [format %.3f $value] ps by its path and [format %.3f [dict get $arcs $key]] ps by the port's slack"
      }
    }
    set keys [lsort [dict keys $arcs]]
    set first 0
  } elseif {[lsort [dict keys $arcs]] ne $keys} {
    fail "the arcs differ between input transitions"
  }
  dict for {key value} $arcs {
    dict lappend checks $key [format %.4f $value]
  }
}

# The twins and their delays go before the outputs are timed.
foreach clock [all_clocks] {
  if {[string match twin_* [get_name $clock]]} {
    delete_clock $clock
  }
}
set_input_transition 0 $data_inputs

# OUTPUTS
# One clock launches every output, the clock of its budget. Each load is set
# on every output and the port nets are read again.
set delays [dict create]
set slews [dict create]
foreach load $loads {
  if {$load != [lindex $loads 0]} {
    set_load $load $outputs
    read_spef $port_spef
  }
  sta::worst_slack_cmd max
  foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $port_clock $name]} {
      fail "output $name has no budget in sign-off's table"
    }
    set clock [dict get $port_clock $name]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach {side minmax} {late max early min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $minmax]
        if {$path eq "NULL"} {
          fail "no $side $rf arrival at $name"
        }
        set arrival [expr {1e12 * [$path arrival] - [dict get $clock_arrival $clock $minmax]}]
        dict lappend delays [list $name $clock $side $rf] [format %.4f [expr {$arrival / [dict get $derates $side cell_delay]}]]
        dict lappend slews [list $name $side $rf] [format %.4f [get_property $port slew_${minmax}_$rf]]
      }
    }
  }
}

# Each output's launching clock is its budget's, checked on the first output
# of each bus at the last load.
foreach port [first_of_each_bus $outputs] {
  set name [get_full_name $port]
  set clock [dict get $port_clock $name]
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_to $port -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no path to $name"
    }
    set launch [get_name [get_property [lindex $ends 0] startpoint_clock]]
    if {$launch ne $clock} {
      fail "$name is launched by $launch, and its budget names $clock"
    }
  }
}

# TABLES
set channel [open $out.draft w]
puts $channel [join [concat transitions $transitions] \t]
puts $channel [join [concat loads $loads] \t]
dict for {key values} $checks {
  puts $channel [join [concat check $key $values] \t]
}
dict for {key values} $delays {
  puts $channel [join [concat delay $key $values] \t]
}
dict for {key values} $slews {
  puts $channel [join [concat slew $key $values] \t]
}
close $channel
file rename -force $out.draft $out
file delete -force $port_spef
puts "PORT TABLES DONE: $level $mode $corner, [dict size $checks] check arcs of [llength $data_inputs] inputs\
  ([llength $path_ports] timed path by path), [dict size $delays] delays of [llength $outputs] outputs,\
  [llength $transitions] transitions and [llength $loads] loads, sample of [dict size $sample] arcs repeated,\
  clock arrivals at the pins [dict map {name sides} $clock_arrival {lmap value [dict values $sides] {format %.1f $value}}]"
