# CHAIN ENDS ON THE ROUTED TOP
# Puts no spare flop at either end of a chain and takes out the buffers that
# drive nothing (chain_ends.tcl), then routes only the nets whose pins
# changed, ahead of the extraction that the last repair (route_fix.tcl)
# times. Settings: FIX_DB (the routed top, written back) and FIX_REPORT.
read_db $::env(FIX_DB)
set block [ord::get_db_block]
set report [open $::env(FIX_REPORT) w]

# FILL
# Fill takes every free site, so it leaves before the edits and comes back
# after, in the sites of the cells taken out too.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill_masters $master
    odb::dbInst_destroy $inst
  }
}
set fill_masters [lsort -unique $fill_masters]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

source [file join [file dirname [info script]] chain_ends.tcl]

set rerouted 0
foreach name $::edited_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "routed again: $name"
  incr rerouted
}
puts $report "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

filler_placement $fill_masters
global_connect
close $report
write_db $::env(FIX_DB)
