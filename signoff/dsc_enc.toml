include = "signoff/dsc_enc.limits.toml"
design = "designs/dsc_enc.json"

[files]
synth = "build/dsc_enc/synth.v"
def = "build/dsc_enc/final.def"
gds = "build/dsc_enc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_enc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_enc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_enc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_enc.sdc"]

# Port budgets
# A path between levels gives each partition 28% of the period, the rest counts as outside less the 35 ps uncertainty.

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

# Clock from the top's tree, other ports from a neighbour's port buffer across a channel
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Line and rate buffers
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
