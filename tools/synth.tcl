# doq synthesis

set platform $::env(KIT_DIR)
set_thread_count 8
puts "synth: libraries"

# Read the slow corner, macros last
set vts $::env(SYNTH_VT)
foreach vt $vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Keep to flops that have a scan twin
# DFFHQx4 has no scan twin, and the falling-edge, set-reset and latch cells serve no register of this design.
# Scan flops come with the scan insertion after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read wires and cell outlines for the layout estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set tags {RVT R LVT L SLVT SL}
foreach vt $vts {
  read_lef -library $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Read the RTL
read_rtl -top $::env(DESIGN_TOP) -blackbox fakeregfile_64x64 {*}$::env(RTL_FILES)
set_keep_hierarchy $::env(SYNTH_UNITS)
set_reset_inputs rst_n

# Keep every register under its RTL name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
puts "synth: link"
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
puts "synth: map"
set out $::env(SYNTH_DIR)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write reports
puts "synth: reports"
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/rules.txt

# Count cells and area by unit
set units {}
foreach cell [get_cells *] {
  set unit [expr {[regexp {^(u_[a-z]+)[./]} [get_full_name $cell] -> prefix] ? $prefix : "top"}]
  set kind [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$unit ni $units} {
    lappend units $unit
    foreach key {cells flops buffers slvt macros area buffer_area} {
      set count($unit,$key) 0
    }
  }
  if {[string match fakeregfile* $kind]} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + $area}]
  if {[get_property $cell is_buffer]} {
    incr count($unit,buffers)
    set count($unit,buffer_area) [expr {$count($unit,buffer_area) + $area}]
  }
  if {[string match DFF* $kind]} {
    incr count($unit,flops)
  }
  if {[string match *_SL $kind]} {
    incr count($unit,slvt)
  }
}
set table [open $out/units.txt w]
puts $table [format "%-14s %7s %7s %7s %9s %7s %9s %6s %6s" \
  unit cells flops buffers area_um2 no_buf area_nobuf slvt macros]
foreach unit [lsort $units] {
  puts $table [format "%-14s %7d %7d %7d %9.1f %7d %9.1f %6d %6d" $unit \
    $count($unit,cells) $count($unit,flops) $count($unit,buffers) $count($unit,area) \
    [expr {$count($unit,cells) - $count($unit,buffers)}] [expr {$count($unit,area) - $count($unit,buffer_area)}] \
    $count($unit,slvt) $count($unit,macros)]
}
close $table

# Write the netlist
puts "synth: netlist"
write_netlist -flat -paths $out/$::env(DESIGN_TOP).v
