# Layout settings of the compact derivative
#
# The derivative takes every setting of the base revision from flow/config.mk and changes
# only those below, each under the heading of the stage that reads it. The base revision's
# files stay as released.

COMPACT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)../config.mk

# Floorplan
# The measuring pass (COMPACT_OUTLINE=base) routes the derivative once in the base outline,
# to count what it holds. The outline follows from that count at 52% utilization, as the
# floorplan guide shows: with n rows the core is 0.27n by 0.594n + 5.184 um.
ifeq ($(COMPACT_OUTLINE),base)
export DIE_AREA  = 0 0 285.714 129.87
export CORE_AREA = 2.16 2.16 283.554 127.71
else
# 459 rows: the row count nearest 52% for the mean routed content of the derived outlines
# routed before it in run 022 (456, 460 and 458 rows)
export DIE_AREA  = 0 0 282.15 128.25
export CORE_AREA = 2.16 2.16 279.99 126.09
endif

# Placement
# The base spread its cells to a target density of 0.60 in a core used to 48% at placement,
# which lengthens nets: repair then buffers slow flop outputs and long nets (run 021). A
# target of 0.70 keeps them closer.
export PLACE_DENSITY = 0.70

# Scan chains by clock-gate group, with both ends by the scan pins
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)scan_stitch.tcl

# One or two tie cells for each macro's write masks, after the repair that follows placement
export POST_RESIZE_TCL = $(COMPACT_DIR)tie_merge.tcl
export TIE_MAX_FANOUT  = 32

# Clock tree
# The scan order follows the tree's leaves once the tree is built, along a short path between
# leaves that prefers leaves of one parent (scan_reorder.tcl). Timing repair then runs as in
# the base, and the input ports' hold is repaired again against near-ideal input edges, as the
# hand-off views time them (port_hold.tcl).
export POST_CTS_TCL           = $(COMPACT_DIR)cts_post.tcl
export SCAN_PARENT_PENALTY    = 20
export IDEAL_EDGE_HOLD_MARGIN = 8
export PORT_HOLD_DRIVER       = BUFx24_ASAP7_75t_R
# Setup repair keeps the logic's form, here and at global route. Where a few endpoints stayed
# short of the slack that the repair keeps in hand after buffering, it rebuilt 959 to 1,175
# cones of logic for them (run 024).
export SKIP_PIN_SWAP          = 1

# Global route

# Final
