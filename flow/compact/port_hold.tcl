# Hold at the input ports against near-ideal input edges

# Report the ports whose hold falls short of the margin, and the shortfall
proc port_hold_need {label margin} {
  with_output_to_variable report {
    report_checks -path_delay min -from [all_inputs -no_clocks] -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  }
  set short 0
  set total 0.0
  foreach line [split $report "\n"] {
    if {[regexp {\s(-?\d+\.\d)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      incr short
      set total [expr {$total + $margin - $slack}]
    }
  }
  puts "port hold: $label, $short port paths under $margin ps, [format %.1f $total] ps short in all"
}

# Repair the ports with near-ideal input edges, then read the constraints again
# A second read of the constraints would leave the first read's driving cell on the ports, so
# each port is driven by PORT_HOLD_DRIVER with an ideal edge instead.
proc port_hold_repair {sdc_file margin} {
  set_driving_cell -lib_cell $::env(PORT_HOLD_DRIVER) -pin Y -input_transition_rise 0 \
    -input_transition_fall 0 [all_inputs]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  port_hold_need "before repair" $margin
  repair_timing -hold -hold_margin $margin -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  port_hold_need "after repair" $margin
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
