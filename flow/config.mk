# Layout settings of doq

export DESIGN_NAME     = doq
export DESIGN_NICKNAME = doq
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and corner
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

# Constraints
# scan_en stays free, so that shift paths are timed and repaired at the functional period.
export SDC_FILE     ?= $(FLOW_DIR)../constraints/doq_func.sdc
export SCAN_EN_FREE  = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export DIE_AREA     = 0 0 277.398 126.09
export CORE_AREA    = 2.16 2.16 275.238 123.93
export FOOTPRINT_TCL      = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export TAPCELL_TCL        = $(FLOW_DIR)tapcell.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_checks.tcl
