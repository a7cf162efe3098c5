# Power grid

source flow/setup.tcl
load_design $build_dir/2_1_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains Core -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps, which also cross the SRAMs' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps join M6 to M8, since both run east-west. Sparse M7 straps dominated the static drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0

# M8 and M9 straps carry the current from the block pins. Sign-off takes both at 0.401 ohm/sq, as thin
# as M7, so they are wide. M8 gets two 1.7 um straps a net every 10.8 um, since the kit's LEF caps M8 at
# 2 um and straps this wide need 1 um between them.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0

# Offset the 4 um M9 straps so that each bump point of the integration notes lies 0.9 um inside its strap.
# The westmost VSS strap then reaches 1.1 um past the core into the pin margin.
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.4 -pitch 10.8 -offset 0.9

# Vias between the layers, spaced out above M6 where the default arrays break the V6 and V8 cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 pins to the M5 straps over them
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build_dir/2_floorplan.odb
