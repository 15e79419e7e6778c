# Sensor clock crossings and the sensor alarm, in ps

# clk_sens is asynchronous to the core and AXI clocks. Only the synchronizers
# and the held sensor code cross; the bound keeps the code bus within one
# core cycle of its acknowledge, and a hold check between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_sens] -to [get_clocks {clk_core clk_axi}]
set_max_delay -ignore_clock_latency 909 -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_sens]
set_false_path -hold -from [get_clocks clk_sens] -to [get_clocks {clk_core clk_axi}]
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_sens]

source constraints/sensor_alarm.sdc
