# Placement

source flow/setup.tcl
source flow/scan.tcl
load_design $build_dir/2_floorplan.odb
read_constraints
set started [clock seconds]

# Spread cells to a little above the target utilisation
set density 0.62
global_placement -density $density -pad_left 1 -pad_right 1 -skip_io
puts "place: global placement took [expr {[clock seconds] - $started}] s"

# Stitch the chains now that flops have places
scan_stitch $build_dir/scan_chains.txt

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup on the few paths that still fail, mostly the late link inputs, which ABC
# maps without knowing their arrival
repair_timing -setup -max_utilization 70
puts "place: repair took [expr {[clock seconds] - $started}] s"

# Legalise
detailed_placement
optimize_mirroring
check_placement

# Check that every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "place: detailed placement took [expr {[clock seconds] - $started}] s"

# Report
estimate_parasitics -placement
report_design_area
report_flavours place
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
