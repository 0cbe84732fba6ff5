# Hand-off views of one corner

# Load the corner's libraries and the routed block
source [file join [file dirname [info script]] handoff_load.tcl]
puts "views: $design loaded at corner $corner"

# Write the abstract and the netlist ahead of extraction
# The netlist leaves out fill, decap and tap cells, which have no function.
if {$::env(HANDOFF_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  puts "views: abstract and netlist written"
}

# Take the parasitics of a sign-off run, or extract the routed wires with the platform's rules
set spef $views/${design}_$corner.spef
if {$::env(HANDOFF_PARASITICS) ne ""} {
  file copy -force $::env(HANDOFF_PARASITICS)/[string toupper $corner].spef $spef
  puts "views: parasitics taken from $::env(HANDOFF_PARASITICS)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
}
read_spef $spef
puts "views: parasitics in $spef"

# Stop on parasitics of another layout
# A SPEF of an earlier layout reads with only warnings, and leaves the changed nets without wires.
with_output_to_variable report {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> unannotated partial]
    || $unannotated > 10 || $partial > 10} {
  error "views: $spef leaves drivers without parasitics: $report"
}
puts "views: $unannotated drivers without parasitics, $partial with some"

# Constrain the block as its clock tree stands
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the output loads that the constraints set are timed wrongly until then.
read_spef $spef

# Report the corner's worst slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: timing model written to $views/${design}_$corner.lib"
