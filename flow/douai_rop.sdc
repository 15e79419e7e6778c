# Flow constraints: the functional mode with test_mode and scan_en left free,
# so that shift paths through the scan enable and the clock gates' test enable get hold repair
source constraints/func_clocks.sdc
source constraints/environment.sdc
source constraints/func_ports.sdc
source constraints/asynchronous.sdc

# test_mode changes only between modes, and scan_en only in the test mode,
# whose clocks run at 5 ns; the functional mode holds both at 0. Their paths,
# some of which reach the outputs through the reset bypass, are left out of
# setup here: the shift mode's constraints time scan_en's setup against the
# 5 ns clocks with a 1.5 ns budget. Hold stays timed.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# scan_en's hold at the clk_sens scan flops. Its delay against clk_core
# (func_ports.sdc) does not reach them here, since the crossing constraints
# cut hold from clk_core to clk_sens. The shift mode times it against
# clk_core, which reaches the registers later than clk_sens, so this check
# against clk_sens is the harder of the two
set_input_delay {*}$sens_arrival -min 0 -add_delay [get_ports scan_en]
