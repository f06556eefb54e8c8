source $::env(FLOORPLAN_PLAN)

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

# INGRESS, WEST EDGE
# The north row's streams run east along the middle channel and the south
# row's along the south margin, so each half enters beside its own route.
set north_row {}
set south_row {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
  set bits [list "rx_valid\[$antenna\]" "rx_tag\[$antenna\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend bits "rx_data\[[expr {32 * $antenna + $bit}]\]"
  }
  if {$antenna < 4} {
    lappend north_row {*}$bits
  } else {
    lappend south_row {*}$bits
  }
}
set_io_pin_constraint -pin_names $north_row -region left:[join $::floorplan_north_row_ingress -]
set_io_pin_constraint -pin_names $south_row -region left:[join $::floorplan_south_row_ingress -]

# REPLAY, EAST EDGE
set_io_pin_constraint -pin_names [port_names {rp_*}] -region right:*
set_io_pin_constraint -group -order -pin_names [port_names {rp_data[*]}]

# SPATIAL REUSE, NORTH EDGE
set_io_pin_constraint -pin_names [port_names {sr_*}] -region top:[join $::floorplan_indication -]

# CLOCKS, RESETS AND SCAN, SOUTH EDGE
set_io_pin_constraint -pin_names [port_names {clk fe_clk rst_n fe_rst_n scan_*}] -region bottom:*
