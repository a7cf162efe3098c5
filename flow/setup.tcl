# Flow setup

set top laiwu_ive
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
set build_dir build/$rev
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build_dir

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64}

# Threshold flavours, the first gives flops and clock buffers
set flavours {R L SL}
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# Corners: slow for setup, fast for hold, typical for power
set corners {slow fast}
set corner_code [dict create slow SS fast FF typical TT]

# Unpack a Liberty file into build/kit, since Yosys and ABC read plain text
proc kit_liberty {name} {
    set source $::kit_lib_dir/$name
    if {[file extension $name] ne ".gz"} { return $source }
    set target build/kit/[file rootname $name]
    if {![file exists $target]} {
        file mkdir build/kit
        exec gzip -dc $source > $target.[pid]
        file rename -force $target.[pid] $target
    }
    return $target
}

# List the Liberty files of a corner and of some flavours
proc cell_libraries {corner {flavours {}}} {
    if {$flavours eq ""} { set flavours $::flavours }
    set code [dict get $::corner_code $corner]
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files [kit_liberty asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
        foreach group {AO OA SIMPLE} {
            lappend files [kit_liberty asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz]
        }
        lappend files [kit_liberty asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz]
    }
    return $files
}

# The macros have a typical view only, used at every corner
proc macro_libraries {} {
    set files {}
    foreach master $::macro_masters {
        lappend files $::kit_lib_dir/$master.lib
    }
    return $files
}

# Cells kept from mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_master TAPCELL_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Bound each timing repair, since a stage far from closure otherwise runs for hours
set repair_iterations [expr {[info exists ::env(REPAIR_ITERATIONS)] ? $::env(REPAIR_ITERATIONS) : 1500}]

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Read the kit and a database into OpenROAD
proc load_design {database} {
    set_thread_count $::threads

    # Silence the kit's known Liberty warnings and the macros' shared typical view
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [concat [cell_libraries $corner] [macro_libraries]] {
            read_liberty -corner $corner $lib
        }
    }
    if {[file extension $database] eq ".odb"} {
        read_db $database
    } else {
        read_verilog $database
        link_design $::top
    }
    source $::platform_dir/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # Estimate clock wires on M5, whose resistance is a third of the platform's clock default
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use

    # Keep one site free on each side of every cell in detailed placement, as global placement does. Two
    # thirds of the first detailed route's 28,487 violations were M2 and V1 shapes at the pins of abutting cells.
    set_placement_padding -global -left 1 -right 1

    # Let decap cells abut, since they have no pins to reach
    set_placement_padding -masters [lmap size {1 2 4 6 10} { string cat DECAPx $size _ASAP7_75t_R }] -left 0 -right 0
}

# Read the flow's constraints: func with scan_en left free
proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc constraints/func.sdc

    # Free scan_en so that shift paths are timed and hold-repaired with the functional ones
    unset_case_analysis [get_ports scan_en]

    # Leave scan_en's own setup untimed, since it is static in both modes and the tester settles it between them
    set_false_path -setup -from [get_ports scan_en]
}

# Clock pins of the functional flops, without the spare flops, which stand on the tree but hold no state
proc flop_clock_pins {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
        if {![string match spare_* [get_full_name $cell]]} { lappend pins [get_pins [get_full_name $cell]/CLK] }
    }
    return $pins
}

# Count cells by threshold flavour, since SLVT is capped at a quarter of the cells
proc report_flavours {stage} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
        dict incr counts $flavour
        incr total
    }
    puts [format "%s: cells R %d, L %d, SL %d, SLVT share %.1f%%" $stage \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}
