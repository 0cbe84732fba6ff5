# Placed design checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_place_checks.rpt
set report [open $report_file w]
set failures {}

proc note {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Count cells, area and Vt
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
note "core_um [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]]"
note "cells $cells (and $taps taps)"
note "cell_area_um2 [format %.1f $cell_area]"
note "macro_area_um2 [format %.1f $macro_area]"
note "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
note "slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"

# Report setup at both periods
# The constraints take the period from PERIOD, so they are read again for the 1.25 ns revision.
estimate_parasitics -placement
set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach period {1300 1250} {
  set ::env(PERIOD) $period
  read_sdc $sdc_file
  note "period_ps $period wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]]"
  report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_place_paths_$period.rpt
  report_checks -path_delay max > $::env(REPORTS_DIR)/3_place_worst_$period.rpt

  # Hold scan_en low, as functional operation does
  set_case_analysis 0 [get_ports scan_en]
  note "period_ps $period functional wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]]"
  report_checks -path_delay max > $::env(REPORTS_DIR)/3_place_functional_$period.rpt
  unset_case_analysis [get_ports scan_en]
}
unset ::env(PERIOD)
read_sdc $sdc_file

# Check for unconstrained endpoints
set setup_file $::env(REPORTS_DIR)/3_place_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set stream [open $setup_file]
set unconstrained [string trim [read $stream]]
close $stream
if {$unconstrained ne ""} {
  lappend failures "unconstrained endpoints, see $setup_file"
}

# Check for constraints that match nothing
# The constraints are read once more with their messages sent to a file, where any
# warning of an empty match shows.
set sdc_messages $::env(REPORTS_DIR)/3_place_sdc.rpt
sta::redirect_file_begin $sdc_messages
read_sdc $sdc_file
sta::redirect_file_end
set stream [open $sdc_messages]
set messages [read $stream]
close $stream
if {[regexp -nocase {not found|no match|matches nothing} $messages]} {
  lappend failures "constraints match nothing, see $sdc_messages"
}

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
note "macros [llength $macros]"

# Check the placement
set placement_file $::env(REPORTS_DIR)/3_place_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
  lappend failures "illegal placement: $message"
}

# Check the supplies
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.rpt} message]} {
    lappend failures "supply $net is not connected: $message"
  }
}

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def

foreach failure $failures {
  note "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  error "placed design checks: [llength $failures] failed"
}
puts "placed design checks: all passed"
