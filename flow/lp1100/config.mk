# Layout settings of the speed derivative

LP1100_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(LP1100_FLOW_DIR)../lp/config.mk

# Floorplan
# 459 rows, derived from the routed content of the derivative at 52% (run 030), which gives the
# compact derivative's outline again
export PERIOD = 1100

# Placement

# Clock tree

# Global route

# Final
