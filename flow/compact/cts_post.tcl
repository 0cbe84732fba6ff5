# Scan order by tree leaf, and timing repair after the tree

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] .. clock_report.tcl]
source [file join [file dirname [info script]] .. figures.tcl]

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set sdc_file $::env(FUNC_SDC_FILE)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Repair the input ports' hold against near-ideal input edges
port_hold_repair $sdc_file $::env(IDEAL_EDGE_HOLD_MARGIN)

# Report the tree and the repaired design
puts "port hold: worst hold with the drivers [format %.1f [worst_slack -min]] ps"
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
layout_figures $::env(REPORTS_DIR)/4_cts_checks.rpt
