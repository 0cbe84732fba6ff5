# Layout figures

# Write cell, area, Vt and slack figures to a report
proc layout_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    } elseif {[string match TAPCELL* $name]} {
      set cell_area [expr {$cell_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
    }
  }

  set stream [open $file w]
  puts $stream "cells $cells (buffers $buffers)"
  puts $stream "cell_area_um2 [format %.1f $cell_area]"
  puts $stream "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
  puts $stream "slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"
  foreach corner $::env(CORNERS) {
    puts $stream [format "%-5s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $stream
  puts "layout figures: [exec cat $file]"
}
