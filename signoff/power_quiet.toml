# Power in the quiet run's window: a frame's settings written, no START, and no port moving but the clocks

# The bench prints the window in ns, so the same figures serve both grades.
[power]
workload = "test=dsi_throttle+quiet"
from_ns = "quiet_from_ns"
to_ns = "quiet_to_ns"
