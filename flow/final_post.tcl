# Final checks

# Read the extracted wires for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Record cells, Vt, slack and clock arrivals on the extracted wires
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
layout_figures $::env(REPORTS_DIR)/6_final_checks.rpt
clock_report $::env(REPORTS_DIR)/6_final_clock.rpt

# Report the worst paths at each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -path_delay max -corner $corner >> $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
  report_checks -path_delay min -corner $corner >> $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
