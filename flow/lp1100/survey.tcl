# Survey of a layout at the speed derivative's period

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. eco eco_procs.tcl]
source [file join [file dirname [info script]] .. eco r1200_procs.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SURVEY_DB)
source $::env(LAYER_PARASITICS_FILE)
puts "survey: $::env(SURVEY_DB) at $::env(PERIOD) ps with $::env(SURVEY_SDC)"

set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SURVEY_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SURVEY_SPEF_DIR)/FF.spef

# Unit of an instance name: its first level (u_queue and so on), or top
proc survey_unit {name} {
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Whether a clock gate's pin belongs to one of the 32 macro clock gates
proc survey_macro_gate {name} {
  return [regexp {^u_capture\.g_(write_gate|read_copy)\[.*u_gate\.u_icg/|^u_queue\.g_way_gate\[} $name]
}

# Class of a setup path
# A path that ends on a clock gate's enable is a gate enable: a macro gate where the gate drives a
# macro clock pin (the 32 gates of the low-power derivative), a register gate otherwise. Port,
# macro and scan paths follow eco_path_class.
proc survey_class {path} {
  set end [get_full_name [get_property $path endpoint]]
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne "" && [string match "ICG*" [get_property $cell ref_name]]} {
    if {[survey_macro_gate $end]} {
      return macro_gate
    }
    return register_gate
  }
  return [eco_path_class $path]
}

# Cell, wire and hold-buffer delay of a path
# Hold buffers are the cells that hold repair inserted (named hold*); their delay counts apart
# from the other cells.
proc survey_split {path} {
  set cells 0.0
  set wires 0.0
  set holds 0.0
  set hold_count 0
  set mix [dict create R 0 L 0 SL 0]
  set stages [r1200_stages $path]
  foreach stage $stages {
    lassign $stage inst cell wire
    set wires [expr {$wires + $wire}]
    if {$inst ne "NULL" && [string match "hold*" [$inst getName]]} {
      set holds [expr {$holds + $cell}]
      incr hold_count
    } else {
      set cells [expr {$cells + $cell}]
    }
    if {$inst ne "NULL"} {
      set flavour [eco_flavour [[$inst getMaster] getName]]
      if {$flavour ne ""} {
        dict incr mix $flavour
      }
    }
  }
  return [list $cells $wires $holds $hold_count [llength $stages] $mix]
}

set out [open $::env(SURVEY_OUT) w]
puts $out "class\tunit\tslack_ps\tcell_ps\twire_ps\thold_buffer_ps\thold_buffers\tstages\trvt\tlvt\tslvt\tstartpoint\tendpoint"

proc survey_write {out class path} {
  lassign [survey_split $path] cells wires holds hold_count count mix
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set unit [survey_unit [expr {[string first "/" $end] < 0 ? $start : $end}]]
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d\t%d\t%d\t%s\t%s" $class $unit \
    [get_property $path slack] $cells $wires $holds $hold_count $count [dict get $mix R] [dict get $mix L] \
    [dict get $mix SL] $start $end]
  return [list $unit $cells $wires $holds $count]
}

# Internal endpoints under the setup margin, by class and unit
set margin $::env(SURVEY_SETUP_MARGIN)
set summary [dict create]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $margin]
foreach path $paths {
  set class [survey_class $path]
  if {$class eq "port"} {
    continue
  }
  lassign [survey_write $out $class $path] unit cells wires holds count
  set key "$class $unit"
  if {![dict exists $summary $key]} {
    dict set summary $key [dict create n 0 worst 1e9 cells 0.0 wires 0.0 stages 0]
  }
  dict with summary $key {
    incr n
    set worst [expr {min($worst, [get_property $path slack])}]
    set cells [expr {$cells + [lindex [survey_split $path] 0]}]
    set wires [expr {$wires + [lindex [survey_split $path] 1]}]
    set stages [expr {$stages + [lindex [survey_split $path] 4]}]
  }
}
foreach key [lsort [dict keys $summary]] {
  dict with summary $key {
    puts [format "survey: setup at SS under %s ps, %-24s %5d endpoints, worst %7.1f ps, mean cell %5.0f wire %4.0f ps, mean stages %4.1f" \
      $margin $key $n $worst [expr {$cells / $n}] [expr {$wires / $n}] [expr {double($stages) / $n}]]
  }
}
if {![dict size $summary]} {
  puts "survey: setup at SS, no internal endpoint under $margin ps"
}

# Every macro clock gate's enable, whatever its slack
set gates 0
foreach pin [get_pins -hierarchical */ENA] {
  if {![survey_macro_gate [get_full_name $pin]]} {
    continue
  }
  incr gates
  set path [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$path eq ""} {
    puts "survey: FAIL no timed path to [get_full_name $pin]"
    continue
  }
  lassign [survey_split $path] cells wires holds hold_count count
  puts [format "survey: macro gate enable %-56s %7.1f ps, cell %5.0f wire %4.0f ps, %d stages, from %s" \
    [get_full_name $pin] [get_property $path slack] $cells $wires $count [get_full_name [get_property $path startpoint]]]
}

if {$gates != 32} {
  puts "survey: FAIL $gates macro clock gates found, 32 expected"
}

# Port paths under their margins, the worst path of each port with its count of endpoints
foreach {side margin search} [list input $::env(SURVEY_INPUT_MARGIN) [list -from [all_inputs -no_clocks]] \
    output $::env(SURVEY_OUTPUT_MARGIN) [list -to [all_outputs]]] {
  set ports [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow {*}$search -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    survey_write $out "${side}_port" $path
    set port [get_full_name [get_property $path [expr {$side eq "input" ? "startpoint" : "endpoint"}]]]
    set slack [get_property $path slack]
    if {![dict exists $ports $port]} {
      dict set ports $port [list 0 $slack $path]
    }
    lassign [dict get $ports $port] count worst worst_path
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    dict set ports $port [list [incr count] $worst $worst_path]
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    lassign [dict get $ports $port] count worst path
    lassign [survey_split $path] cells wires holds hold_count stages
    set reg [get_full_name [get_property $path [expr {$side eq "input" ? "endpoint" : "startpoint"}]]]
    puts [format "survey: %s port %-18s %3d paths, worst %6.1f ps, cell %5.1f wire %5.1f hold buffers %5.1f ps (%d), %d stages, to %s" \
      $side $port $count $worst $cells $wires $holds $hold_count $stages $reg]
  }
  puts "survey: [dict size $ports] $side ports have paths under $margin ps"
}
close $out

puts [format "survey: worst setup at SS %.1f ps, worst hold at FF %.1f ps" [worst_slack -max -corner slow] \
  [worst_slack -min -corner fast]]
puts "survey: list written to $::env(SURVEY_OUT)"
