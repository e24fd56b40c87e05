include = ["signoff/dsc_enc_1ghz.limits.toml", "signoff/dsc_enc.common.toml", "signoff/power_1ghz_$window.toml", "signoff/dsc_enc_1ghz.$window.toml"]
design = "designs/dsc_enc_1ghz.json"

# Power over the whole workload run at 1 GHz, or over its idle window with -D window=idle
[vars]
window = "workload"

# Modes
# The constraints take the core clock's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/dsc_enc.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_enc.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_enc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_enc.sdc"]

# Port budgets
# A path between levels gives each partition 28% of the 1,000 ps period, the rest counts as outside less the 35 ps uncertainty.

# Ports between levels
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.165]
output_ns = [0.0, 7.165]
