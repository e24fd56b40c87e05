# Busy power goals of the whole block, on the whole workload run

# Hold the workload's length within 0.5% of release 1.3's 57732.192 ns, so that a slower design cannot read lower
[[goal]]
figure = "workload_ns"
min = 57443.531
max = 58020.853

# Logic energy of the workload: power less the SRAMs' fixed 80 mW, times the run's length, in nJ
# Release 1.3: 5235.5 nJ. The goal is 90%.
[[goal]]
figure = "busy_logic_energy_nj"
value = "(power_mw - 80.0) * workload_ns / 1000"
max = 4711.9
