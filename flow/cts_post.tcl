# Timing repair after the tree

# Load the report procedures
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] figures.tcl]

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repaired design
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
layout_figures $::env(REPORTS_DIR)/4_cts_checks.rpt
