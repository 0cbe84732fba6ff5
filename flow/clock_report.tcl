# Clock arrival report

# Read a clock pin's rising arrival, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Count the register clock pins within a number of tree levels below a net
proc registers_below {net levels} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr count
    } elseif {$levels > 0 && [regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_below [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $count
}

# Report register, port register and macro arrivals against the register mean
# Port registers are those that an input other than clock and scan reaches, or that
# reach an output, through logic alone.
proc clock_report {file} {
  set registers [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
  set macro_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeregfile_64x64"] -filter "name == rclk || name == wclk"]

  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port_cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }

  set stream [open $file w]

  # Find where each macro clock pin joins the register tree
  # Walking up from the pin, the join is the first net whose branch also clocks registers.
  # A macro tree of its own would join only at the clock port.
  set joins {}
  foreach pin $macro_pins {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    set level 0
    while {[llength [$net getBTerms]] == 0 && [registers_below $net $level] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      incr level
    }
    lappend joins $level
  }
  puts $stream "macro clock pins join the register tree [tcl::mathfunc::min {*}$joins] to [tcl::mathfunc::max {*}$joins] levels above the pin"
  foreach corner $::env(CORNERS) {
    set times {}
    foreach pin $registers {
      dict set times [get_full_name $pin] [clock_arrival $pin $corner]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [format "%-5s registers %d mean %.1f min %.1f max %.1f ps" $corner [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {name time} $times {
      if {[dict exists $port_cells [string range $name 0 end-4]]} {
        incr count
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin $name
        }
      }
    }
    puts $stream [format "%-5s port registers %d farthest %+.1f ps from the mean at %s" $corner $count $worst $worst_pin]

    set offsets {}
    foreach pin $macro_pins {
      lappend offsets [expr {[clock_arrival $pin $corner] - $mean}]
    }
    puts $stream [format "%-5s macro clock pins %d from %+.1f to %+.1f ps of the mean" $corner [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  close $stream
  puts "clock report: [exec cat $file]"
}
