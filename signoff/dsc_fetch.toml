include = ["signoff/dsc_fetch.limits.toml", "signoff/dsc_fetch.common.toml", "signoff/power_$window.toml", "signoff/dsc_fetch.$window.toml"]
design = "designs/dsc_fetch.json"

# Power over the whole workload run, or over its idle window with -D window=idle
[vars]
window = "workload"

# Modes
# The constraints take the core clock's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/dsc_fetch.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_fetch.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_fetch.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_fetch.sdc"]

# Port budgets
# A path between levels gives each partition 28% of the 1,176 ps period, the rest counts as outside less the 35 ps uncertainty.

# AXI4 read master, at the top's budget and the top's 100 ps share for its port buffer and wire
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.690]

# AXI4 read master in shift and capture, at the tester's budget and half of what the top keeps inside
[[timing.port]]
name = ["m_axi_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.232]
output_ns = [0.0, 7.232]

# Ports between levels
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.165]
output_ns = [0.0, 7.165]
