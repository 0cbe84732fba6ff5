# Global route checks

# Record cells, Vt and slack at global route
source [file join [file dirname [info script]] figures.tcl]
layout_figures $::env(REPORTS_DIR)/5_1_grt_checks.rpt

# Report the worst paths at each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_1_grt_setup_$corner.rpt
  report_checks -path_delay max -corner $corner >> $::env(REPORTS_DIR)/5_1_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_$corner.rpt
  report_checks -path_delay min -corner $corner >> $::env(REPORTS_DIR)/5_1_grt_hold_$corner.rpt
}
