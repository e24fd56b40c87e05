# Busy power goals of the fetch, on the whole workload run

# Hold the workload's length within 0.5% of release 1.3's 57732.192 ns, so that a slower design cannot read lower
[[goal]]
figure = "workload_ns"
min = 57443.531
max = 58020.853

# Logic energy of the workload: power less the SRAMs' fixed 10 mW, times the run's length, in nJ
# Release 1.3: 783.6 nJ. The derivation expects 74%, and the goal is 85% (specification, Clock gating).
[[goal]]
figure = "busy_logic_energy_nj"
value = "(power_mw - 10.0) * workload_ns / 1000"
max = 666.1
