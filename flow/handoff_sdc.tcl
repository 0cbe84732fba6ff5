# Hand-off constraints of one corner

set clock [get_name [all_clocks]]

# Find the clock pin that the project's constraints count the budgets from
# The constraints take it from the sign-off helper (at_mean_arrival): the register or register
# file clock pin nearest the mean arrival. This session has loaded the helper with them and,
# as sign-off does, one corner, so the pin is the one that sign-off uses at this corner. Its
# early and late clock arrival, with the derates, are what sign-off adds to each port delay.
set reference [lindex [at_mean_arrival $clock] end]
set reference_name [get_full_name $reference]
with_output_to_variable report {report_arrival -digits 4 $reference}
if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
  error "handoff_sdc: no rising arrival of $clock at $reference_name"
}
puts [format "sdc: %s reference clock pin %s, early arrival %.1f ps, late %.1f ps" $corner $reference_name $early $late]

# Arrival that each port delay includes
# Sign-off launches an input at the reference's late arrival for setup and its early arrival
# for hold, and captures an output at its early arrival for setup and its late one for hold.
# It also credits an output path with the common part of the reference's and the launching
# register's clock paths, which no plain delay can carry; the hand-off delays leave it out, so
# output paths read that much less slack with them than in sign-off, never more.
set port_arrival [dict create \
  set_input_delay,-max $late set_input_delay,-min $early \
  set_output_delay,-max $early set_output_delay,-min $late]

# Record the commands of a project SDC with every value worked out
# The project SDC runs in an interpreter of its own, where the sign-off helper is a stub that
# names the clock alone, and each SDC command is written out instead of applied.
proc quote_query {command args} {
  return "\[[join [concat $command [lmap word $args {list $word}]]]\]"
}

proc keep_command {command args} {
  set words [list $command]
  foreach word $args {
    if {[string match {\[*\]} $word]} {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  lappend ::sdc_lines [join $words]
}

# Shift a port delay from the reference register to the clock pin
# An input delay gains the arrival and an output delay loses it, because the reference pin is
# clocked that much after the edge at clk. Each value is rounded to 0.1 ps on the side
# that leaves the block less slack: a maximum input or output delay up, a minimum one down.
proc shift_delay {sign command args} {
  set clock ""
  set side ""
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -max - -min { set side $word }
      default {
        if {[string match -* $word]} { error "handoff_sdc: $command $word is not handled" }
        lappend values $word
      }
    }
  }
  if {$clock eq "" || $side eq "" || [llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "handoff_sdc: $command $args has no clock, side or value"
  }
  set exact [expr {10.0 * ([lindex $values 0] + $sign * [dict get $::port_arrival $command,$side])}]
  set tenths [expr {$side eq "-max" ? ceil($exact - 1e-6) : floor($exact + 1e-6)}]
  set delay [format %.1f [expr {$tenths / 10.0}]]
  lappend ::sdc_lines "$command -clock $clock $side $delay [lindex $values 1]"
}

# Let the project SDC source only the helper, whose one command is stubbed
proc refuse_source {path} {
  if {[file tail $path] ne "sdc.tcl"} { error "handoff_sdc: the SDC sources $path" }
}

proc write_plain_sdc {source target header} {
  set ::sdc_lines $header
  set reader [interp create]
  foreach query {get_ports get_clocks get_lib_cells all_inputs all_outputs current_design} {
    $reader alias $query quote_query $query
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                   set_driving_cell set_load set_max_transition set_max_fanout} {
    $reader alias $command keep_command $command
  }
  $reader alias set_input_delay shift_delay 1 set_input_delay
  $reader alias set_output_delay shift_delay -1 set_output_delay
  $reader alias source refuse_source
  $reader eval {proc at_mean_arrival {clock} { list -clock $clock }}
  set file [open $source]
  $reader eval [read $file]
  close $file
  interp delete $reader

  set file [open $target w]
  puts $file [join $::sdc_lines \n]
  close $file
  puts "sdc: wrote $target"
}

# Write both modes for this corner
# The clock tree is the same in both modes, so the shift mode takes the same arrivals.
foreach {mode source} [list func $::env(HANDOFF_FUNC_SDC) shift $::env(HANDOFF_SHIFT_SDC)] {
  set header [list \
    "# $design, mode $mode, corner [string toupper $corner], $::env(HANDOFF_REVISION) revision" \
    "# Written by flow/handoff_sdc.tcl from constraints/[file tail $source]." \
    "# Port delays count from the clock edge at clk. Each includes the clock arrival at $reference_name," \
    [format "# the pin that sign-off counts the budgets from: %.1f ps late (maximum input, minimum output delays)" $late] \
    [format "# and %.1f ps early (minimum input, maximum output delays) at this corner." $early] \
    ""]
  write_plain_sdc $source $views/${design}_${mode}_$corner.sdc $header
}
