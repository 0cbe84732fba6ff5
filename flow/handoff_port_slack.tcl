# Worst slack of every port path at one corner, with one set of constraints
# Loads one corner's libraries, the routed block and its hand-off parasitics, reads either the
# project's constraints (which count the budgets from the sign-off helper's reference pin, as
# sign-off does) or a hand-off SDC file, and writes for each port the worst setup and hold slack
# of the paths that start at an input or end at an output. A port with no timed path is written
# as "none".

foreach library $::env(PORT_SLACK_LIBS) {
  read_liberty $library
}
read_db $::env(PORT_SLACK_DB)
read_spef $::env(PORT_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SLACK_SPEF)

# Worst slack of the paths from or to one port, in ps, or "none"
proc port_slack {direction port check} {
  set side [dict get {input -from output -to} $direction]
  set path [find_timing_paths -path_delay $check $side $port -group_path_count 1 -endpoint_path_count 1]
  if {$path eq ""} {
    return none
  }
  return [format %.3f [get_property $path slack]]
}

set out [open $::env(PORT_SLACK_OUT) w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
set timed 0
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port [lsort [lmap port $ports {get_full_name $port}]] {
    set setup [port_slack $direction [get_ports $port] max]
    set hold [port_slack $direction [get_ports $port] min]
    puts $out "$port\t$direction\t$setup\t$hold"
    if {$setup ne "none"} {
      incr timed
    }
  }
}
close $out
puts "port slack: $timed ports timed, written to $::env(PORT_SLACK_OUT)"
