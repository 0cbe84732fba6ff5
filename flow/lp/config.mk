# Layout settings of the low-power derivative

LP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW_DIR)../compact/config.mk

# Floorplan

# Placement
export PRE_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)macro_gates.tcl
export MACRO_GATE_LEAF      = BUFx12_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(LP_FLOW_DIR)port_buffers.tcl
export PORT_BUFFER_CELL     = BUFx2_ASAP7_75t_R

# Clock tree

# Global route

# Final
