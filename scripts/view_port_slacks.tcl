# INPUTS
# A wrapper around one instance of a level's Liberty view, with its own
# constraints. Every path end is written to VIEW_REPORT as
# "slack SIDE NS ENDPOINT STARTPOINT", in the form of sign-off's rows, with
# the budget's driving cells and loads of VIEW_ENVIRONMENT_SDC. Each of
# VIEW_CONDITIONS (NAME:TRANSITION:LOAD in ps and fF) puts that transition on
# every data input and that load on every output, and is reported beside it
# with .NAME before the extension.
set report $::env(VIEW_REPORT)

proc fail {message} {
  puts "VIEW PORT SLACKS FAIL: $message"
  exit 1
}

foreach file [concat $::env(VIEW_LIBS) [list $::env(VIEW_MIN_LIB) $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_ENVIRONMENT_SDC)]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# DESIGN
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# The early view replaces the view's clock-to-output arcs in the min analysis.
read_liberty -min $::env(VIEW_MIN_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# CONSTRAINTS
# Sign-off writes its constraints in ns, while the kit's Liberty is in ps.
set_cmd_units -time ns -capacitance fF
puts "CONSTRAINTS BEGIN"
if {[catch {source $::env(VIEW_SDC)} message]} {
  fail "$::env(VIEW_SDC): $message"
}
puts "CONSTRAINTS END"

# PATH ENDS
# The worst path of each endpoint in each path group, as sign-off lists them.
proc write_ends {report} {
  file delete -force $report
  set channel [open $report.draft w]
  set count 0
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      puts $channel [join [list slack $side [format %.6f [expr {[$end slack] * 1e9}]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
      incr count
    }
  }
  puts $channel "ends $count"
  close $channel
  file rename -force $report.draft $report
  return $count
}

# CONDITIONS
# The budget's driving cells override any input transition, so they come last.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(VIEW_CLOCK_PORTS)} {
    lappend data_inputs $port
  }
}
set conditions {}
foreach condition [split $::env(VIEW_CONDITIONS)] {
  if {![regexp {^(\w+):([0-9.]+):([0-9.]+)$} $condition -> name transition load]} {
    fail "condition $condition not understood"
  }
  set_input_transition [expr {$transition / 1000.0}] $data_inputs
  set_load $load [all_outputs]
  write_ends [file rootname $report].$name[file extension $report]
  lappend conditions $name
}
if {[catch {source $::env(VIEW_ENVIRONMENT_SDC)} message]} {
  fail "$::env(VIEW_ENVIRONMENT_SDC): $message"
}
set count [write_ends $report]
puts "VIEW PORT SLACKS DONE: $count path ends with the budget's drive and loads, and [llength $conditions] more conditions"
