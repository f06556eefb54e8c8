# PIN SIDES
# The ingress and fe_clk enter on the south edge between the SRAM pairs, from
# the channel where the top runs each row's antenna streams. The resets come
# from the top's reset controller and every other port goes to the top's
# strip, so they sit on the north edge, with the core clock in its middle.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]

set west_gap 0.0
set east_gap $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west_gap [expr {max($west_gap, ([$box xMax] - [$die xMin]) / double($dbu))}]
  set east_gap [expr {min($east_gap, ([$box xMin] - [$die xMin]) / double($dbu))}]
}
set margin 4.0

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

set_io_pin_constraint -pin_names [port_names {rx_data[*] rx_valid rx_tag fe_clk}] \
  -region bottom:[expr {$west_gap + $margin}]-[expr {$east_gap - $margin}]
set_io_pin_constraint -pin_names clk \
  -region top:[expr {$die_width / 2 - 1}]-[expr {$die_width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names {rst_n fe_rst_n fr_* cs_* hr_* cfg_* st_* scan_*}] \
  -region top:*

# BUSES
foreach bus {rx_data cs_corr_i cs_corr_q cs_energy hr_addr hr_data cfg_word} {
  set_io_pin_constraint -group -order -pin_names [port_names "${bus}\[*\]"]
}
