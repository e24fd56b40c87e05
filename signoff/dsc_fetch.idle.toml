# Idle power goal of the fetch, on the workload run's window before its START

# Logic power: power less the SRAMs' fixed 10 mW
# Release 1.3: 10.983 mW. The derivation expects 4%, and the goal is 10% (specification, Clock gating).
[[goal]]
figure = "idle_logic_power_mw"
value = "power_mw - 10.0"
max = 1.098
