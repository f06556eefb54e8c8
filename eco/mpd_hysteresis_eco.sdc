# CLOCK
# The patch logic sits between registers of clk, so a virtual clock of the
# core period times it, with the registers' clock-to-output and setup taken
# from the budget at each end.
create_clock -name clk -period 1000
set_input_delay 120 -clock clk [all_inputs]
set_output_delay 60 -clock clk [all_outputs]
set_load 2 [all_outputs]
