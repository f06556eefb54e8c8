source [file join [file dirname [info script]] flat_design.tcl]

set level $::env(CAP_LEVEL)
set corner $::env(CAP_CORNER)
set signoff $::env(CAP_SIGNOFF)
set slice_signoff [expr {[info exists ::env(CAP_SLICE)] ? $::env(CAP_SLICE) : ""}]
set sdc $::env(CAP_SDC)
set transitions $::env(CAP_TRANSITIONS)
set out $::env(CAP_OUT)
file delete -force $out

proc fail {message} {
  puts "INPUT CAPACITANCE FAIL: $message"
  exit 1
}

# The port nets lie in the level's own extraction and drive only its own
# cells, so the slices are read without their parasitics.
read_flat_design $level $signoff $slice_signoff func $corner

# CONSTRAINTS
set copy $out.sdc
set environment [constraints_copy $sdc $copy]
source $copy
flat_analysis
set ::clock_tree_built 1

set data_inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend data_inputs $port
  }
}
create_clock -name probe -period 1000
set_input_delay 0 -clock [get_clocks probe] $data_inputs

# The timer puts a driving cell's delay on the wire from the port, so every
# figure is taken at the port's loads.
set port_loads [dict create]
foreach port $data_inputs {
  set iterator [[sta::get_port_pin $port] connected_pin_iterator]
  set loads {}
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $iterator finish
  if {[llength $loads]} {
    dict set port_loads [get_full_name $port] $loads
  }
}
if {![dict size $port_loads]} {
  fail "no data input of $level drives a cell"
}
set driver_cell [lindex [regexp -inline -- {-lib_cell\s+(\S+)} [lindex [dict get $environment set_driving_cell] 0]] 1]
if {$driver_cell eq ""} {
  fail "$sdc names no driving cell"
}

# Latest and earliest arrival at a port's loads, each with its slew, in ps:
# max rise, max fall, min rise, min fall.
proc load_figures {loads} {
  sta::find_timing_cmd 0
  set figures {}
  foreach side {max min} {
    foreach rf {rise fall} {
      set chosen ""
      foreach pin $loads {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path eq "NULL"} continue
        set arrival [expr {1e12 * [$path arrival]}]
        if {$chosen eq "" || ($side eq "max" ? $arrival > $chosen : $arrival < $chosen)} {
          set chosen $arrival
          set slew [get_property $pin slew_${side}_$rf]
        }
      }
      if {$chosen eq ""} {
        return {}
      }
      lappend figures $chosen $slew
    }
  }
  return $figures
}

proc write_figures {channel kind argument} {
  dict for {name loads} $::port_loads {
    set figures [load_figures $loads]
    if {[llength $figures]} {
      puts $channel [join [concat $kind [list $name] $argument [lmap value $figures {format %.4f $value}]] \t]
    }
  }
}

set port_spef $out.ports.spef
write_port_spef $::flat_spef $port_spef
read_spef $port_spef
file delete -force $port_spef

# ROWS
# ideal PORT TRANSITION, driver PORT and lumped LOAD, each followed by the
# arrival and slew for max rise, max fall, min rise and min fall, and
# net PORT CAPACITANCE with the net's total.
set channel [open $out.draft w]
puts $channel "corner\t$corner"

# REAL WIRE, IDEAL TRANSITION
# As the tables were characterized. The driving cell overrides any input
# transition, so it comes after these.
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  write_figures $channel ideal $transition
}

# REAL WIRE, BUDGET'S DRIVER
foreach driver [dict get $environment set_driving_cell] {
  {*}$driver $data_inputs
}
dict for {name loads} $port_loads {
  set net [[[sta::get_port_pin [get_ports [list $name]]] term] net]
  puts $channel [format "net\t%s\t%.4f" $name [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]]
}
write_figures $channel driver {}

# LUMPED LOAD
# The chip's timer puts the view's pin capacitance at the driver as one
# lumped load. A buffer's input on a net of its own, with no parasitics,
# takes the driving cell through every load.
set probe $out.probe.v
set probe_channel [open $probe w]
puts $probe_channel "module input_probe (a, y);\n  input a;\n  output y;\n  $driver_cell load (.A(a), .Y(y));\nendmodule"
close $probe_channel
read_verilog $probe
link_design input_probe
file delete -force $probe
set probe_copy $out.probe.sdc
set probe_sdc [open $probe_copy w]
set sdc_channel [open $copy]
foreach line [split [read $sdc_channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    puts $probe_sdc $line
  }
}
close $sdc_channel
close $probe_sdc
source $probe_copy
file delete -force $copy $probe_copy
flat_analysis
create_clock -name probe -period 1000
set_input_delay 0 -clock [get_clocks probe] [get_ports a]
foreach driver [dict get $environment set_driving_cell] {
  {*}$driver [get_ports a]
}
set net [get_nets a]
set load 0.25
set sweeps 0
while {$load <= 48.0} {
  set_load -subtract_pin_load $load $net
  set total [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
  puts $channel [join [concat lumped [format %.4f $total] [lmap value [load_figures [get_pins load/A]] {format %.4f $value}]] \t]
  set load [expr {$load + 0.25}]
  incr sweeps
}
close $channel
file rename -force $out.draft $out
puts "INPUT CAPACITANCE DONE: $level at $corner, [dict size $port_loads] inputs at [llength $transitions]\
  transitions and behind $driver_cell, lumped sweep of $sweeps loads"
