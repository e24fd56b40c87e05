# Idle power goal of the encoder, on the workload run's window before its START

# Logic power: power less the SRAMs' fixed 16 mW
# Release 1.3: 15.258 mW. The derivation expects 5%, and the goal is 10% (specification, Clock gating).
[[goal]]
figure = "idle_logic_power_mw"
value = "power_mw - 16.0"
max = 1.526
