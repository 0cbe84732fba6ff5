# Timing ECO round on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

# Load both corners and the start database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: $::env(ECO_ROUND) starts from $::env(ECO_START_DB)"

# Constrain the block at the revision's period, as its tree stands
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Read the sign-off parasitics of the start layout
# The rounds swap threshold flavours of one footprint, so every wire stays as it is and these
# parasitics stay exact, but for the pin capacitance that the new flavour brings.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
eco_report "before"

# Make the round's edits
set ::eco_start_masters [eco_masters]
source $::env(ECO_EDITS)
eco_report "after"
eco_count_changes $::env(ECO_CHANGES)

# Write the database for the final report and the GDS
# The fill stays as it was, because no cell moved.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $::env(ECO_ROUND) written to $::env(RESULTS_DIR)/6_1_fill.odb"
