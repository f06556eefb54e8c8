# CLOCK INSERTION
# The mean arrival of each clock at the level's registers, one line a clock
# beside the views. The top's tree builder takes a single insertion delay
# for a hardened block, the same for all of its clock pins, and the top's
# clock_balance.tcl corrects the tree with these figures.
set channel [open $::env(VIEW_OUT)/${name}_$::env(VIEW_ROLE).insertion w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "clock $clock reaches no register"
  }
  puts $channel [format "%s %.1f" $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $channel
