# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Draw rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Add straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the mesh on M8 and M9
# The M8 straps lie in the free band between M6 strap pairs, so the landings of the
# M5 to M8 via stacks on M6 and M7 touch no strap of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Join the layers
# V6 cuts at pdngen's default pitch break the kit's spacing, so the stacks through M6 and
# M7 and the M8 to M9 vias get an explicit cut pitch. A stack from M5 to M8 would land on M6
# as tall as the M8 strap, over the kit's 640 nm limit on the height of M6, so its cuts on
# M6 and M7 are split into landings of one cut each.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156 M7 0.156}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each macro a grid
# M5 straps cross the macros' M4 supply pins, which run east to west every 1.5 um.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.156 M7 0.156}
