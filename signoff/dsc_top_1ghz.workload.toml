# Busy power of the whole block at 1 GHz, on the whole workload run, reported without a goal

# Length of the workload run, 49,092 cycles of 1 ns
[[goal]]
figure = "workload_ns"

# Logic energy of the workload: power less the SRAMs' 94.1 mW at 1 GHz, times the run's length, in nJ
[[goal]]
figure = "busy_logic_energy_nj"
value = "(power_mw - 94.1) * workload_ns / 1000"
