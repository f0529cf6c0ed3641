include = ["signoff/brx_1100.limits.toml", "signoff/brx_power.toml"]
design = "designs/brx_1100.json"

[vars]
flow = "build/flow_1100"
# The signed-off layout is the ECO stage's output
layout = "7_eco"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

# The SDC reads the grade's core_clk period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan is stitched after placement, so the RTL's scan ports stand unconnected
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge_reg", "u_config.request_reg", "u_config.taken_reg"]
reason = "four-phase snapshot request and acknowledge, and the taken flag back to the ring side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.settings[*]_reg", "u_config.g_tap[*].real_part[*]_reg", "u_config.g_tap[*].imaginary_part[*]_reg", "u_config.g_pending[*].slice[*]_reg"]
to = ["u_config.active_settings[*]_reg", "u_config.g_active[*].slice[*]_reg", "u_context_store.g_valid[*].slice[*]_reg", "u_context_store.save_cancelled_reg"]
reason = "the ring side registers and pending invalidates stay still from the grant until the ring side sees the request fall, and the core copies them, applies the invalidates to the valid bits and records whether they cancel the burst's save only under the synchronized acknowledge"
