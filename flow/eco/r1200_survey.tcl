# Survey of the 1.20 ns revision's start, before any round
# Loads the 1.25 ns revision's routed database with the sign-off parasitics, times it at the
# period of PERIOD, and sorts every endpoint under the margins by class. With ECO_IDEAL_INPUTS
# set, the constraints have no driving cells, and only the hold into the input ports is read.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] r1200_procs.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
puts "eco: survey of $::env(ECO_START_DB) at $::env(PERIOD) ps with $::env(ECO_SDC)"

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

if {[info exists ::env(ECO_IDEAL_INPUTS)]} {
  r1200_port_hold "start" "with ideal edges" $::env(ECO_HOLD_MARGIN)
} else {
  eco_report "start"
  eco_classes "start" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  r1200_survey "start" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SURVEY).tsv
  r1200_port_hold "start" "behind the neighbour's buffer" $::env(ECO_HOLD_MARGIN)
}
