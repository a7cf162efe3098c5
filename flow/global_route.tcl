# Global route

source flow/setup.tcl
source flow/decap.tcl
load_design $build_dir/4_cts.odb

# Read the constraints over estimated wires, so that port budgets count from the tree's real mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set started [clock seconds]

# Keep signals on M2-M7 and clocks on M4-M7, with room left on the crowded lower layers. In run base-r13,
# with M2 at 0.5 and M3 at 0.35, the guides used 46% of M2 and the detailed router's first iteration left
# 15,109 of its 27,999 violations on M2 and 5,839 on M3. M2 at 0.65 and M3 at 0.45 move a quarter of M2's
# global demand to M3 to M5 at the same wire length and without overflow (run base-r14).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally, stopping on any overflow. Weigh wire resistance, since without it the overflow passes moved
# clknet_6_52_0_clk_regs of the final revision's run final-r7, 80 um across, off its M6 crossing of CTX3 onto
# 312 um of M4 and M5, and its leaf buffers' inputs read 649 ps of slew and hold -210 ps.
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 50 -verbose -resistance_aware
puts "route: global route took [expr {[clock seconds] - $started}] s"

# Repair what global-route parasitics show, then route the changes
estimate_parasitics -global_routing

# Stop on a clock pin over the slew limit, since repair leaves clock nets alone and such a detour otherwise
# reaches hold repair unseen
set clock_loads [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match sram_clock_* $name]} { lappend clock_loads [get_pins $name/A] }
}
set worst_load ""
set worst_slew 0.0
foreach pin $clock_loads {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_load [get_full_name $pin]
    }
}
puts [format "route: worst clock slew %.1f ps at the slow corner, at %s, of %d clock pins" $worst_slew $worst_load [llength $clock_loads]]
if {$worst_slew > 320.0} { error "route: clock pin $worst_load reads [format %.1f $worst_slew] ps of slew, over the 320 ps limit" }
# Aim 10% under the slew limit: in run base-r4, 23 internal nets that met 0.32 ns here read up to 0.342 ns
# on the routed parasitics
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -max_utilization 70

# Free the kit's hold buffers, which the platform's xp pattern bars, for hold repair only
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
# Repair hold to 5 ps. Run base-r5 repaired to 12 ps here: 2,778 buffers in 67 minutes, setup at this
# stage fell from +5.8 to +0.4 ps and read -11 ps routed, and the routed hold still missed by 4.7 ps.
# The misses that routing adds are left to the timing ECO stage, which times the extracted route.
repair_timing -hold -hold_margin 5 -max_utilization 70
set_dont_use $dont_use

# Legalise and reroute what repair changed
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: repair took [expr {[clock seconds] - $started}] s"

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Report the registers' clock-pin slew at the slow corner on the global route's wires. Sign-off holds it to
# 60 ps at TT; a leaf wire that detours around a macro reads over 100 ps here (run final-r4).
set clock_slews [lsort -real -decreasing -index 1 [lmap pin [all_registers -clock_pins] {
    list [get_full_name $pin] [get_property $pin slew_max_rise]
}]]
set count 0
foreach entry $clock_slews { if {[lindex $entry 1] > 45.0} { incr count } }
puts [format "route: %d register clock pins over 45 ps of slew at the slow corner, worst %.1f ps at %s" $count [lindex $clock_slews 0 1] [lindex $clock_slews 0 0]]
foreach entry [lrange $clock_slews 0 4] { puts [format "route: clock slew %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]] }
report_design_area
report_flavours global_route

# Add decap ahead of detailed routing, once timing repair has placed its last cells
insert_decap_cells
check_placement
write_db $build_dir/5_1_grt.odb
