# Busy power of the fetch at 1 GHz, on the whole workload run, reported without a goal

# Length of the workload run, 49,092 cycles of 1 ns
[[goal]]
figure = "workload_ns"

# Logic energy of the workload: power less the SRAMs' 11.76 mW at 1 GHz, times the run's length, in nJ
[[goal]]
figure = "busy_logic_energy_nj"
value = "(power_mw - 11.76) * workload_ns / 1000"
