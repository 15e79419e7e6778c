# The sensor alarm, in ps: an analog level with no clock. It enters a
# two-flop synchronizer in clk_axi, so only its delay is bounded and hold
# has no meaning
set_max_delay -ignore_clock_latency 909 -from [get_pins u_sensor/alarm]
set_false_path -hold -from [get_pins u_sensor/alarm]
