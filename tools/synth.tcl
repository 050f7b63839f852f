# Synthesis of one level

lassign $argv level out_dir
file mkdir $out_dir
puts "synth: $level into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in every threshold, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Read the wires of the kit
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC)

# Bar cells
# DFFHQx4 and the falling-edge flops have no scan twin, scan cells and clock gates come only from
# the flow and the RTL, and the smallest sizes have poor pin access.
set_dont_use {DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Weigh the leakier thresholds
# Raising the price of the leakiest twin holds SLVT under its share of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Name the resets
set_reset_inputs $::env(SYNTH_RESETS)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(SYNTH_FILES)
link_design

# Keep the nets that a patch after routing taps
# dont_touch holds each net under its name with a driver of its own, so that a metal-only ECO finds it.
set taps {}
foreach pattern $::env(SYNTH_KEEP_NETS) {
    set nets [get_nets -quiet -hierarchical $pattern]
    if {![llength $nets]} {
        puts "synth: no net matches $pattern, which the patch must tap"
        exit 1
    }
    lappend taps {*}$nets
}
puts "synth: [llength $taps] nets kept by name"
if {[llength $taps]} {
    set_dont_touch $taps
}

# Keep the clock gates of the RTL, also those that are always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out_dir stages]
report_results
report_results > [file join $out_dir $level.results.txt]
report_cell_usage > [file join $out_dir $level.usage.txt]
report_estimate > [file join $out_dir $level.estimate.txt]
report_checks > [file join $out_dir $level.paths.txt]

# Count cells by kind and threshold
set counts [dict create cells 0 registers 0 buffers 0 ties 0 LVT 0 RVT 0 SLVT 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    if {[string match *DFF* $master]} {
        dict incr counts registers
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr counts buffers
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set standard [expr {max(1, [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT])}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $standard}]
set report [open [file join $out_dir $level.counts.txt] w]
dict for {name value} $counts {
    puts $report [format "%-10s %7d" $name $value]
}
puts $report [format "%-10s %7.1f%%" slvt_share $slvt_share]
close $report
puts "synth: [dict get $counts cells] cells, [dict get $counts registers] registers, SLVT [format %.1f $slvt_share]%"

# Stop where SLVT passes its share of the cells
if {$slvt_share > 32.0} {
    puts "synth: SLVT is [format %.1f $slvt_share]% of the cells, over 32%; raise SYNTH_LEAK_PRICE"
    exit 1
}

# Write the netlist and the flow's constraints
write_netlist [file join $out_dir $level.v]
set sdc [open [file join $out_dir $level.sdc] w]
puts $sdc "# Constraints of $level for the flow"
puts $sdc "source [file normalize $::env(SYNTH_SDC)]"
close $sdc
