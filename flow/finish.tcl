# Finishing

source flow/setup.tcl
load_design $build_dir/5_3_eco.odb
set ::clock_tree_built 1

# Widen each M8 and M9 supply strap into the wide gap beside it, keeping a gap to every other strap.
# Sign-off takes M8 and M9 at the kit's 0.401 ohm/sq, as thin as M7, and their 1.6 um straps carried four
# fifths of the loss in the grid's metal, for 3.8% static drop in run base-r3. No signal uses M8 or M9, so
# they widen here on the routed database.
proc widen_top_straps {grow min_gap} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grow [expr {round($grow * $units)}]
    set min_gap [expr {round($min_gap * $units)}]
    set widened 0
    foreach layer_name {M8 M9} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

        # Collect the layer's straps of both nets, as spans across the strap direction
        set straps {}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
                    if {$vertical} {
                        lappend straps [list $box $swire [$box xMin] [$box xMax]]
                    } else {
                        lappend straps [list $box $swire [$box yMin] [$box yMax]]
                    }
                }
            }
        }
        set straps [lsort -integer -index 2 $straps]
        set low_edge [expr {$vertical ? [$die xMin] : [$die yMin]}]
        set high_edge [expr {$vertical ? [$die xMax] : [$die yMax]}]

        # Grow each strap into the larger gap beside it, by at most half of that gap less the spacing kept
        set spans {}
        for {set index 0} {$index < [llength $straps]} {incr index} {
            lassign [lindex $straps $index] box swire low high
            set below [expr {$index > 0 ? [lindex $straps [expr {$index - 1}] 3] : $low_edge}]
            set above [expr {$index < [llength $straps] - 1 ? [lindex $straps [expr {$index + 1}] 2] : $high_edge}]
            if {$above - $high >= $low - $below} {
                set high [expr {$high + min($grow, ($above - $high - $min_gap) / 2)}]
            } else {
                set low [expr {$low - min($grow, ($low - $below - $min_gap) / 2)}]
            }
            lappend spans [list $box $swire $low $high]
        }

        # Replace the straps
        foreach span $spans {
            lassign $span box swire low high
            if {$vertical} {
                set corners [list $low [$box yMin] $high [$box yMax]]
            } else {
                set corners [list [$box xMin] $low [$box xMax] $high]
            }
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$corners STRIPE
            incr widened
        }
    }
    return $widened
}

# Widen the top straps from 1.6 um to 4 um
puts "finish: widened [widen_top_straps 2.4 1.2] M8 and M9 supply straps"

# Fill the empty sites in every flavour, without decaps that could meet the routed wires
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Write the final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Report timing on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"] -format end -group_path_count 5
report_design_area
report_flavours finish
