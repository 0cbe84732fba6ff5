# Layout settings of the low-power derivative
#
# The derivative takes every setting of the compact derivative, its outline included, and
# changes only those below, each under the heading of the stage that reads it.

LP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW_DIR)../compact/config.mk

# Floorplan

# Placement
# The 32 macro clock gates and their leaf buffers are fixed in the macro channels before
# global placement, so that the enable logic is placed towards them.
export PRE_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)macro_gates.tcl
export MACRO_GATE_LEAF      = BUFx12_ASAP7_75t_R
# Every input port keeps a buffer through timing-driven placement (port_buffers.tcl).
export PRE_DETAIL_PLACE_TCL = $(LP_FLOW_DIR)port_buffers.tcl
export PORT_BUFFER_CELL     = BUFx2_ASAP7_75t_R

# Clock tree

# Global route

# Final
