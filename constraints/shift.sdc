# Scan shift mode, in ps. The tester drives the three scan clocks in phase
# from one 5 ns source (integration notes, Scan), so in this mode they are
# one timing relation: paths from the ports are timed against them as
# synchronous paths, setup and hold, in every domain
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_axi -period 5000 [get_ports clk_axi]
create_clock -name clk_sens -period 5000 [get_ports clk_sens]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode: clock gates opened through their test enable and the reset
# synchronizers bypassed. scan_en is left free, so that this mode times both
# shift (scan_en 1) and capture (scan_en 0) at the shift clocks' 5 ns, and
# the change of scan_en between them
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set axi_arrival [at_mean_arrival clk_axi]
set sens_arrival [at_mean_arrival clk_sens]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[14]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] therm_alarm scan_out[14]}]
# Scan chains 0-13 shift on clk_core, 14 on clk_axi, 15 on clk_sens.
# scan_en drives the scan enable of every scan flop, in all three domains,
# and has the shift budget against clk_core: with the clocks in phase that
# delay times the scan flops of every domain
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set core_inputs [concat [get_ports {frag_valid frag_data[*] l2_req_ready l2_fill_valid l2_fill_data[*] test_mode scan_en}] \
  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [concat [get_ports {frag_ready l2_req_valid l2_req_write l2_req_addr[*] l2_req_data[*] l2_fill_ready}] \
  [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set sens_inputs [get_ports {scan_in[15]}]
set sens_outputs [get_ports {scan_out[15]}]

set_input_delay {*}$core_arrival -max 1500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 1500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$axi_arrival -max 1500 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 1500 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs
set_input_delay {*}$sens_arrival -max 1500 $sens_inputs
set_input_delay {*}$sens_arrival -min 0 $sens_inputs
set_output_delay {*}$sens_arrival -max 1500 $sens_outputs
set_output_delay {*}$sens_arrival -min 0 $sens_outputs

# In shift the reset synchronizers are bypassed and the tester holds the
# resets steady while the chains shift, so they are bounded to the registers
# only and have no hold relation
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_axi_n rst_sens_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_sens_n}]

# The synchronizers between clk_sens and the other two clocks take no data
# across in a capture pulse that both clocks share (integration notes,
# Scan): the paths between registers of the two sides keep the functional
# crossing bound of 909 ps and no hold check. The exceptions start at
# clk_sens or at the registers of clk_core and clk_axi, not at the ports, so
# that scan_en stays timed against clk_core at the clk_sens scan flops
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_sens] -to [get_clocks {clk_core clk_axi}]
set_max_delay -ignore_clock_latency 909 -from [all_registers -clock {clk_core clk_axi}] -to [get_clocks clk_sens]
set_false_path -hold -from [get_clocks clk_sens] -to [get_clocks {clk_core clk_axi}]
set_false_path -hold -from [all_registers -clock {clk_core clk_axi}] -to [get_clocks clk_sens]

source constraints/sensor_alarm.sdc
