# Constraints of the small test block, in ps and fF, arranged as the block's own
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_axi -period 1818 -waveform {0 909} [get_ports clk_axi]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_input_delay -clock clk_core -max 455 [get_ports {frag_valid frag_data[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {frag_valid frag_data[*]}]
set_output_delay -clock clk_core -max 455 [get_ports frag_ready]
set_output_delay -clock clk_core -min 0 [get_ports frag_ready]
set_input_delay -clock clk_axi 730 [get_ports s_axi_awvalid]
set_output_delay -clock clk_axi 730 [get_ports s_axi_awready]
