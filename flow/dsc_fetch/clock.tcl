# Clock tree settings

# Estimate clock wires on M5, whose resistance is a third of the platform's clock default.
set_wire_rc -clock -layer M5
