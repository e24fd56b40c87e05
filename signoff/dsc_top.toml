include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.$partitions.toml"]
design = "design.json"

# Partitions as black boxes, or as hardened views with -D partitions=views
[vars]
partitions = "boxes"

[files]
synth = "build/dsc_top/synth.v"
def = "build/dsc_top/final.def"
gds = "build/dsc_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_top.sdc"]

# Packet buffers, and the SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

# Reset synchronizers
# In shift and capture the tester holds every reset inactive, and scan_clk clocks every flop.
[[crossing]]
scheme = "other"
from = ["por_n", "rst_n", "reg_rst_n", "test_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds every reset inactive in scan modes, where the constraints fix them at 1"

[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "reg_rst_n", "test_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each released through a reset synchronizer on its own clock"

# Test controller and BIST sequencer
[[crossing]]
scheme = "synchroniser"
from = ["u_test.start_request"]
reason = "the BIST start request, a scan_clk flop, enters the sequencer's two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done"]
reason = "the BIST done flag, a clk flop, enters the test controller's two-flop synchronizer on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail"]
reason = "the fail bits hold from before done rises until the next start, and the test controller takes them on the synchronized rising edge of done"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
