# Synthesis

yosys -import
source flow/setup.tcl

# Target the slow corner's period from the first run
set target_ps 1111
set logic_flavours {L R}

# Read cells as black boxes
foreach lib [concat [cell_libraries slow] [macro_libraries]] {
    read_liberty -lib -ignore_miss_func $lib
}

# Read the design
set defines {}
foreach define [split [expr {[info exists ::env(VERILOG_DEFINES)] ? $::env(VERILOG_DEFINES) : ""}]] {
    if {$define ne ""} { lappend defines -D$define }
}
read_slang --top $top --ignore-assertions {*}$defines {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Elaborate and flatten with parallel-prefix adders, leaving mapping to ABC
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name flip-flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flip-flops to the RVT library
dfflibmap -liberty [lindex [cell_libraries slow R] 0] -dont_use DFFHQx4_* -dont_use DFFASRHQN*
opt -purge
setundef -zero

# Write ABC's boundary conditions
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 5.0"
close $channel

# Map logic for delay in LVT and RVT
set abc_args {}
foreach lib [cell_libraries slow $logic_flavours] {
    if {[string match *SEQ* $lib]} continue
    lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
    lappend abc_args -dont_use $pattern
}
# Map with a delay target of 700 ps, which leaves the flop, uncertainty and wire their share of the
# 1,111 ps period. ABC's default script relaxes every adder to the full period and so rebuilds the
# parallel-prefix adders as ripple chains.
set abc_script "+&get,-n;&st;&dch;&nf,-D,700;&put;buffer,-c;upsize,-c,-D,700;dnsize,-c,-D,700"
abc -D $target_ps -constr $constraints -script $abc_script {*}$abc_args

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Report and write
tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat [cell_libraries slow] [macro_libraries]] {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
