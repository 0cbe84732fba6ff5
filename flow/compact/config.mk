# Layout settings of the compact derivative
#
# The derivative takes every setting of the base revision from flow/config.mk and changes
# only those below, each under the heading of the stage that reads it. The base revision's
# files stay as released.

COMPACT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)../config.mk

# Floorplan
# The measuring pass (COMPACT_OUTLINE=base) routes the derivative once in the base outline,
# to count what it holds. The derived outline follows from that count at 52% utilization,
# as the floorplan guide shows.
ifeq ($(COMPACT_OUTLINE),base)
export DIE_AREA  = 0 0 285.714 129.87
export CORE_AREA = 2.16 2.16 283.554 127.71
else
export DIE_AREA  = 0 0 285.714 129.87
export CORE_AREA = 2.16 2.16 283.554 127.71
endif

# Placement
# Repair inside timing-driven placement works on rough places, and the base kept what it
# put in there: 11,858 buffers and inverters. Here it stays virtual, and the repair after
# placement fixes what the placed design really breaks.
export GPL_KEEP_OVERFLOW = 0

# Scan chains by clock-gate group, with both ends by the scan pins
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)scan_stitch.tcl

# One or two tie cells for each macro's write masks, after the repair that follows placement
export POST_RESIZE_TCL = $(COMPACT_DIR)tie_merge.tcl
export TIE_MAX_FANOUT  = 32

# Clock tree
# After the base's repair, hold is repaired again with ideal input edges, as the hand-off
# views time the input ports.
export POST_CTS_TCL           = $(COMPACT_DIR)cts_post.tcl
export IDEAL_EDGE_HOLD_MARGIN = 8

# Global route

# Final
