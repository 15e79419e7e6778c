include = "signoff/douai_rop.limits.toml"
design = "design.json"
patience = 4

# clk_axi is divided from clk_core upstream: its rising edges coincide with
# every second rising edge of clk_core (the plan, section Clocks and resets)
related_clocks = [["clk_axi", "clk_core"]]

# The flow variant judged: "eco" (the timing ECO on the routed database) or
# "base" (the flow's own final database)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/douai_rop/base/1_2_yosys.v"
odb = "build/flow/results/asap7/douai_rop/$variant/6_final.odb"
gds = "build/flow/results/asap7/douai_rop/$variant/6_final.gds"

# The SRAMs' power in the drop analysis: each counts at least 4 mW (the
# plan's review, DR-14). Sign-off's power report gives each of the 17
# fakeregfile_128x64 instances 6.068 to 6.093 mW from its own Liberty
# (5.923 mW internal, 0.129 mW leakage, the rest switching on its pins),
# on the bench's workload at 1.1 GHz: signoff run --only power on the routed
# database of run third_full_pass's first detailed-route iteration. Each is
# over 4 mW, so no power.macro_mw is given for it (sign-off accepts only a
# power above zero there).

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64/fakeregfile_128x64.sv"]

[[macro]]
name = "therm_sensor"
lef = "macros/therm_sensor/therm_sensor.lef"
lib = { slow = "macros/therm_sensor/therm_sensor_ss.lib", typical = "macros/therm_sensor/therm_sensor_tt.lib", fast = "macros/therm_sensor/therm_sensor_ff.lib" }
model = ["macros/therm_sensor/therm_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed netlist; functional mode holds test_mode and scan_en low"

# Clock-domain crossings (the plan, section Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.alarm", "u_sensor_if.acknowledge", "u_sensor_if.request", "u_sensor_if.sens_busy"]
reason = "two-stage rop_sync: the sensor's alarm into clk_axi for therm_alarm; the four-phase code handshake's request level into clk_sens, its acknowledge and busy levels back into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.held_code"]
to = ["u_sensor_if.code_o"]
reason = "the held code is stable from before the acknowledge rises until after it falls; clk_core takes it only when the synchronized acknowledge is high"

# In the shift mode (test_mode 1) the reset synchronizers are bypassed and
# the reset ports reach their domains' registers directly; with scan_en
# free, sign-off takes it as 0 there and finds those paths through the
# functional inputs of the scan flops
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_axi_n", "rst_sens_n"]
reason = "test_mode 1 bypasses the reset synchronizers, and the chip holds each reset port steady while the scan clocks run (integration notes, Scan)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.pin_stages"]
reason = "rop_reset_sync: asserted asynchronously, released through its own synchronizer stages"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset_sync.pin_stages"]
reason = "rop_reset_sync: asserted asynchronously, released through its own synchronizer stages"

[[crossing]]
scheme = "reset"
from = ["rst_sens_n"]
to = ["u_sens_reset_sync.pin_stages"]
reason = "rop_reset_sync: asserted asynchronously, released through its own synchronizer stages"
