# Hand-off constraints of one corner

set clock [get_name [all_clocks]]

# Take the midpoint of each register's early and late clock arrival
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  with_output_to_variable report {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
}

# Find the port registers
# The scan ports are left out, because scan_en reaches every register of the block.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> cell] && [dict exists $arrivals $cell]} {
    dict set port_registers $cell [dict get $arrivals $cell]
  }
}
if {![dict size $port_registers]} {
  error "handoff_sdc: no port register found"
}

# Average the arrivals
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set mean [mean_of [dict values $port_registers]]
set spread [lsort -real [dict values $port_registers]]
puts [format "sdc: %s mean clock arrival %.1f ps at %d port registers (%.1f to %.1f), %.1f ps at all %d registers" \
  $corner $mean [dict size $port_registers] [lindex $spread 0] [lindex $spread end] \
  [mean_of [dict values $arrivals]] [dict size $arrivals]]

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

# Shift a port delay from the mean arrival to the clock pin
# An input delay gains the mean arrival and an output delay loses it, because the clock
# reaches the registers that much after the edge at the pin.
proc shift_delay {sign arrival command args} {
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
  set delay [format %.1f [expr {[lindex $values 0] + $sign * $arrival}]]
  lappend ::sdc_lines "$command -clock $clock $side $delay [lindex $values 1]"
}

# Let the project SDC source only the helper, whose one command is stubbed
proc refuse_source {path} {
  if {[file tail $path] ne "sdc.tcl"} { error "handoff_sdc: the SDC sources $path" }
}

proc write_plain_sdc {source target arrival header} {
  set ::sdc_lines $header
  set reader [interp create]
  foreach query {get_ports get_clocks get_lib_cells all_inputs all_outputs current_design} {
    $reader alias $query quote_query $query
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                   set_driving_cell set_load set_max_transition set_max_fanout} {
    $reader alias $command keep_command $command
  }
  $reader alias set_input_delay shift_delay 1 $arrival set_input_delay
  $reader alias set_output_delay shift_delay -1 $arrival set_output_delay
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
# The clock tree is the same in both modes, so the shift mode takes the same arrival.
foreach {mode source} [list func $::env(HANDOFF_FUNC_SDC) shift $::env(HANDOFF_SHIFT_SDC)] {
  set header [list \
    "# $design, mode $mode, corner [string toupper $corner], $::env(HANDOFF_REVISION) revision" \
    "# Written by flow/handoff_sdc.tcl from constraints/[file tail $source]." \
    [format "# Port delays count from the clock edge at clk. Each includes the mean clock arrival at the port registers at this corner, %.1f ps." $mean] \
    ""]
  write_plain_sdc $source $views/${design}_${mode}_$corner.sdc $mean $header
}
