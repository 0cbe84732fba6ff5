# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate is more than twice the resistance of M5, where the
# trunks run, and would make the tree larger than it needs to be.
set_wire_rc -clock -layer M5
