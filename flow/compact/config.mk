# Layout settings of the compact derivative

COMPACT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)../config.mk

# Floorplan
# The measuring pass (COMPACT_OUTLINE=base) routes the derivative in the base outline.
ifeq ($(COMPACT_OUTLINE),base)
export DIE_AREA  = 0 0 285.714 129.87
export CORE_AREA = 2.16 2.16 283.554 127.71
else
# 459 rows, from the derived outlines of run 022
export DIE_AREA  = 0 0 282.15 128.25
export CORE_AREA = 2.16 2.16 279.99 126.09
endif

# Placement
export PLACE_DENSITY = 0.70

export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)scan_stitch.tcl

export POST_RESIZE_TCL = $(COMPACT_DIR)tie_merge.tcl
export TIE_MAX_FANOUT  = 32

# Clock tree
export POST_CTS_TCL           = $(COMPACT_DIR)cts_post.tcl
export SCAN_PARENT_PENALTY    = 20
export IDEAL_EDGE_HOLD_MARGIN = 8
export PORT_HOLD_DRIVER       = BUFx24_ASAP7_75t_R
# Setup repair keeps the logic's form, here and at global route.
export SKIP_PIN_SWAP          = 1

# Global route

# Final
