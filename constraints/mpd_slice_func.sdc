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
# The SRAM has a typical view only, so its own delays and checks get 10%.
# Setup and hold times both grow, since a shorter one would help either check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift is timed in its own mode, so functional timing holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front_end [at_mean_arrival fe_clk]

# INGRESS, SOUTH EDGE
# The top keeps 2800 ps outside its west pins and has no register before the
# slice, which leaves 6250 - 30 - 2800 = 3420 ps for its wire and the slice.
# The slice takes 30% of that (1030 ps), so its input delay is 5190 ps.
set ingress [get_ports {rx_data[*] rx_valid rx_tag}]
set_input_delay {*}$front_end -max 5190 $ingress
set_input_delay {*}$front_end -min 0 $ingress

# RESETS
set_input_delay {*}$core -max 700 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$front_end -max 700 [get_ports fe_rst_n]
set_input_delay {*}$front_end -min 0 [get_ports fe_rst_n]

# FRAME, SUMS, REPLAY, CONFIGURATION AND STATUS, NORTH EDGE
set from_top [get_ports {fr_go hr_req hr_addr[*]}]
set_input_delay {*}$core -max 700 $from_top
set_input_delay {*}$core -min 0 $from_top
set to_top [get_ports {fr_new cs_valid cs_hyp[*] cs_corr_i[*] cs_corr_q[*] cs_energy[*] hr_valid hr_data[*] cfg_valid cfg_word[*] st_overrun}]
set_output_delay {*}$core -max 700 $to_top
set_output_delay {*}$core -min 0 $to_top

# CLOCK CROSSINGS
# clk and fe_clk are asynchronous, and every path between them ends on a
# synchronizer or on FIFO words that a synchronized pointer qualifies, so it is
# bounded to one core period instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# The synchronizers absorb any arrival, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# SCAN
# The chain ports keep a core-side budget here too, so the first and last
# links of each chain are timed and no endpoint is left open.
set_input_delay {*}$core -max 700 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$front_end -max 700 [get_ports {scan_in[1]}]
set_input_delay {*}$front_end -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$front_end -max 700 [get_ports {scan_out[1]}]
set_output_delay {*}$front_end -min 0 [get_ports {scan_out[1]}]
