# Placement

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_design $build_dir/2_floorplan.odb
read_constraints
set started [clock seconds]

# Move each output-port buffer that a tie cell feeds to its port, with a tie cell of its own beside it.
# buffer_ports leaves such buffers at the shared tie cell, and in run base-r4 twelve of them drove
# 240 um of wire from the west edge to r_data[11:0] on the east edge, at 0.47 ns of slew against 0.32.
proc place_tied_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set old_ties {}
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq ""} continue
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} continue
        set tie ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
                set tie_output [[$iterm getMTerm] getName]
            }
        }
        if {$tie eq ""} continue
        dict set old_ties [$tie getName] $tie

        # The port's place, inside the core
        lassign [$bterm getFirstPinLocation] found px py
        if {!$found} { error "place: port [$bterm getName] has no place" }
        set width [[$buffer getMaster] getWidth]
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - 2 * $width)}]
        set y [expr {min(max($py, [$core yMin]), [$core yMax] - $row_height)}]

        # A tie cell of its own, on a net of its own
        set name [$buffer getName]
        set new_tie [odb::dbInst_create $block [$tie getMaster] ${name}_tie]
        set new_net [odb::dbNet_create $block ${name}_tie_net]
        $input disconnect
        $input connect $new_net
        [$new_tie findITerm $tie_output] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $new_tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] $y
        $new_tie setPlacementStatus PLACED
        incr moved
    }

    # Remove tie cells left without loads
    dict for {name tie} $old_ties {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads == 0} { odb::dbNet_destroy $net }
            }
        }
        if {$loads == 0} { odb::dbInst_destroy $tie }
    }
    global_connect
    puts "place: moved $moved tie-fed port buffers to their ports"
}

# Spread cells to a little above the target utilisation
set density 0.62
global_placement -density $density -pad_left 1 -pad_right 1 -skip_io
puts "place: global placement took [expr {[clock seconds] - $started}] s"

# Stitch the chains now that flops have places
scan_stitch $build_dir/scan_chains.txt

# Add the spare cells after stitching, so that no chain takes a spare flop and no dead-driver sweep
# removes a spare
insert_spares

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
place_tied_port_buffers
repair_design

# Repair setup on the few paths that still fail, mostly the late link inputs, which ABC
# maps without knowing their arrival
repair_timing -setup -max_utilization 70
puts "place: repair took [expr {[clock seconds] - $started}] s"

# Legalise
detailed_placement
optimize_mirroring
check_placement
fix_spares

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
