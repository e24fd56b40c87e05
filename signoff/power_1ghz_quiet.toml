# Power in the quiet run's window at 1 GHz

# The same run as the 850 MHz grade's with the fast grade's period. The bench counts cycles, so the window
# holds the same 2,500 cycles.
[power]
workload = "test=dsi_throttle+quiet,period_ns=1.0"
from_ns = "quiet_from_ns"
to_ns = "quiet_to_ns"
