# SRAM clock advance on a routed database

source flow/setup.tcl
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$build_dir/6_final.spef"}]
load_design $database
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Mean flop clock arrival, early arrivals for the fast corner and late ones for the slow corner, spares aside
set flop_clocks [flop_clock_pins]
if {[llength $flop_clocks] == 0} {
    puts "sram_clocks: FAIL no flop clock pin found"
    exit 1
}
set fast_total 0.0
set slow_total 0.0
foreach pin $flop_clocks {
    set fast_total [expr {$fast_total + [get_property $pin arrival_min_rise]}]
    set slow_total [expr {$slow_total + [get_property $pin arrival_max_rise]}]
}
set fast_mean [expr {$fast_total / [llength $flop_clocks]}]
set slow_mean [expr {$slow_total / [llength $flop_clocks]}]
puts [format "sram_clocks: %d flops, mean clock arrival %.1f ps early, %.1f ps late" [llength $flop_clocks] $fast_mean $slow_mean]

# Report each SRAM's advance and the worst hold slack into its inputs
set srams [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 12} {
    puts "sram_clocks: FAIL [llength $srams] SRAMs found, 12 expected"
    exit 1
}
foreach sram $srams {
    set name [get_full_name $sram]
    set clock [get_pins $name/clk]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    if {[llength $inputs] == 0} {
        puts "sram_clocks: FAIL no input pin on $name"
        exit 1
    }
    set worst 1e9
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst == 1e9} {
        puts "sram_clocks: FAIL no hold check on the inputs of $name"
        exit 1
    }
    puts [format "sram_clocks: %-24s advance %5.1f ps early, %5.1f ps late; worst input hold %6.1f ps at %s" $name \
        [expr {$fast_mean - [get_property $clock arrival_min_rise]}] \
        [expr {$slow_mean - [get_property $clock arrival_max_rise]}] \
        $worst $worst_pin]
}
