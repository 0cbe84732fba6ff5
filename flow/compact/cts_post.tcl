# Scan order by tree leaf, timing repair after the tree, and hold at the input ports with ideal edges
#
# The scan links are first put in order of the tree's leaves within each clock-gate group, so
# that fewer of them need hold buffers. The base's repair then runs, as in the base flow. The
# sessions that write the hand-off timing views leave the input drivers out, so each input edge
# arrives there with no slew and no driver delay, and the released base read -0.4 ps of hold
# at FF on two ports that way.
# The derivative therefore repairs hold once more against the constraints without their
# set_driving_cell lines, to IDEAL_EDGE_HOLD_MARGIN (ps), and then reads the constraints again.
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. cts_post.tcl]

set sdc_file $::env(FUNC_SDC_FILE)
set ideal_sdc $::env(RESULTS_DIR)/4_cts_ideal_inputs.sdc
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
if {[llength $kept] == [llength $lines]} {
  error "ideal-edge hold: $sdc_file has no set_driving_cell line to leave out"
}
set stream [open $ideal_sdc w]
puts $stream [join $kept "\n"]
close $stream

read_sdc $ideal_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "ideal-edge hold: worst hold before [format %.1f [worst_slack -min]] ps"
repair_timing -hold -hold_margin $::env(IDEAL_EDGE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Back to the constraints as they are
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "ideal-edge hold: worst hold after, with the drivers [format %.1f [worst_slack -min]] ps"
layout_figures $::env(REPORTS_DIR)/4_cts_checks.rpt
