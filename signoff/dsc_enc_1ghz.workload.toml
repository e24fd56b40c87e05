# Busy power of the encoder at 1 GHz, on the whole workload run, reported without a goal

# Length of the workload run, 49,092 cycles of 1 ns
[[goal]]
figure = "workload_ns"

# Logic energy of the workload: power less the SRAMs' 18.82 mW at 1 GHz, times the run's length, in nJ
[[goal]]
figure = "busy_logic_energy_nj"
value = "(power_mw - 18.82) * workload_ns / 1000"
