include = ["signoff/dsc_enc.limits.toml", "signoff/dsc_enc.common.toml", "signoff/power_$window.toml", "signoff/dsc_enc.$window.toml"]
design = "designs/dsc_enc.json"

# Power over the whole workload run, or over its idle window with -D window=idle
[vars]
window = "workload"

# Modes
# The constraints take the core clock's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/dsc_enc.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_enc.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_enc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_enc.sdc"]

# Port budgets
# A path between levels gives each partition 28% of the 1,176 ps period, the rest counts as outside less the 35 ps uncertainty.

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
