# Layout settings of the speed derivative

LP1100_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(LP1100_FLOW_DIR)../lp/config.mk

# Floorplan
# 459 rows, derived from the routed content of the derivative at 52% (run 030), which gives the
# compact derivative's outline again
export PERIOD = 1100

# Placement

# Clock tree
# Let setup repair rebuild cones after the clock tree and at global route. The entry-gate
# enables of the issue queue, fed from iss_ready through buffered high-fanout nets, missed by
# about 60 ps at global route when the repair kept the logic's form.
export SKIP_PIN_SWAP = 0

# Global route

# Final
