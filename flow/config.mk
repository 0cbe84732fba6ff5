# Layout settings of doq

export DESIGN_NAME     = doq
export DESIGN_NICKNAME = doq
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and corner
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

# Time and repair at both corners, with the macro's typical view in each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# scan_en stays free, so that shift paths are timed and repaired at the functional period.
export SDC_FILE     ?= $(FLOW_DIR)../constraints/doq_func.sdc
export SCAN_EN_FREE  = 1

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export DIE_AREA     = 0 0 285.714 129.87
export CORE_AREA    = 2.16 2.16 283.554 127.71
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

# Clock tree
# Timing repair waits for the tree, so that the port budgets are read against the built tree.
# The macro clock pins stay on the clock net, and the tree gives each a leaf of its own among
# the register leaves. The clock report checks both.
export PRE_CTS_TCL            = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(SDC_FILE)

# Timing repair after the tree and at global route
# The macros need 50 ps of hold at the fast corner. Sign-off extracts the wires afresh, so
# hold is repaired to 15 ps beyond the constraints' own uncertainty and derates.
export HOLD_SLACK_MARGIN = 15
# Keep the input buffers that placement puts at the ports. Repair took out the one on iss_ready[0]
# on the frozen outline, and sign-off wants a buffer at every port that switches.
export SKIP_BUFFER_REMOVAL = 1

# Global route
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
# The first hook stops a design whose setup misses by more than ROUTE_SETUP_FLOOR (ps).
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ROUTE_SETUP_FLOOR            = -50

# Fill every row, taps stay
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
                    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_post.tcl
