# Clock tree settings

# Estimate clock wires on M5, as the tree is routed there, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
