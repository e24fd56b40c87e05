include = ["signoff/dsc_top_1ghz.limits.toml", "signoff/dsc_top.common.toml", "signoff/dsc_top.$partitions.toml", "signoff/power_1ghz_$window.toml", "signoff/dsc_top_1ghz.$window.toml"]
design = "designs/dsc_top_1ghz.json"

# Partitions as black boxes, or as hardened views with -D partitions=views
[vars]
partitions = "boxes"

# Power over the whole workload run at 1 GHz, or over its idle window with -D window=idle
window = "workload"

# Partitions' power runs that the views count with (build/signoff/idle for the idle window)
reports = "build/signoff"

# Suffix of the partitions' runs that the views read: dsc_enc_1ghz and dsc_fetch_1ghz
grade = "_1ghz"

# Modes
# The constraints take the core clock's period from CLK_PERIOD_PS and the budget of reg_clk_phase from PHASE_OUTPUT_PS.
[[mode]]
name = "func"
sdc = ["constraints/dsc_top.sdc"]
vars = { CLK_PERIOD_PS = "1000", PHASE_OUTPUT_PS = "590" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_top.sdc"]
vars = { CLK_PERIOD_PS = "1000", PHASE_OUTPUT_PS = "590" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_top.sdc"]
