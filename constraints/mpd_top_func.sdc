# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fe_clk -period 6250 [get_ports fe_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk fe_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fe_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode, so functional timing holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front_end [at_mean_arrival fe_clk]

# INGRESS, WEST EDGE
set ingress [get_ports {rx_data[*] rx_valid[*] rx_tag[*]}]
set_input_delay {*}$front_end -max 2800 $ingress
set_input_delay {*}$front_end -min 0 $ingress

# REPLAY, EAST EDGE
set replay_out [get_ports {rp_data[*] rp_tag[*] rp_last rp_valid}]
set_output_delay {*}$core -max 500 $replay_out
set_output_delay {*}$core -min 0 $replay_out
set_input_delay {*}$core -max 500 [get_ports rp_ready]
set_input_delay {*}$core -min 0 [get_ports rp_ready]

# SPATIAL REUSE, NORTH EDGE
set indication [get_ports {sr_detect sr_hyp[*] sr_timing[*]}]
set_output_delay {*}$core -max 650 $indication
set_output_delay {*}$core -min 0 $indication
set_input_delay {*}$core -max 650 [get_ports sr_cca_hold]
set_input_delay {*}$core -min 0 [get_ports sr_cca_hold]

# RESETS
# Both reset pins are asynchronous and reach only the reset synchronizers, so
# the wire to the first stage is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]

# CLOCK CROSSINGS
# clk and fe_clk are asynchronous and every path between them ends on a
# synchronizer, so it is bounded to one core period instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# The synchronizers absorb any arrival, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# SCAN CHAINS
# The chains move only in the shift mode, but their ports keep a budget here
# too, so that the first and last links are timed and no endpoint is left
# open. Even chains and chain 16 are on clk, odd chains and chain 17 on fe_clk.
set core_in {}
set core_out {}
set front_end_in {}
set front_end_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain % 2 == 0} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
  } else {
    lappend front_end_in "scan_in\[$chain\]"
    lappend front_end_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 400 [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max 400 [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]
set_input_delay {*}$front_end -max 400 [get_ports $front_end_in]
set_input_delay {*}$front_end -min 0 [get_ports $front_end_in]
set_output_delay {*}$front_end -max 400 [get_ports $front_end_out]
set_output_delay {*}$front_end -min 0 [get_ports $front_end_out]
