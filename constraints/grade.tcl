# Long-life grade

# Pick the corners of this session
# Sign-off times one corner a session and names its role, and so do the flow's sessions that load a
# single corner. Sessions with the slow and fast corners together take the worse derate of both on
# each side.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_roles [list $::env(SIGNOFF_ROLE)]
} elseif {[info exists ::env(CORNERS)] && $::env(CORNERS) in {slow fast}} {
    set grade_roles [list $::env(CORNERS)]
} else {
    set grade_roles {slow fast}
}

# Set cell derates by role
# Late at SS is 5% OCV and 4% aging, early at FF 5% OCV and 2% aging.
set cell_late [dict create slow 1.09 typical 1.05 fast 1.05]
set cell_early [dict create slow 0.95 typical 0.95 fast 0.93]

# Set park store derates by role
# The kit has only a typical view of the register file, so its instances take 10% in place of 5%,
# with the aging of the corner on top.
set memory_late [dict create slow 1.14 typical 1.10 fast 1.10]
set memory_early [dict create slow 0.90 typical 0.90 fast 0.88]
set memory_cell fakeregfile_128x64

# Keep the worse value of the corners in this session
set cell_worst_late 1.0
set cell_worst_early 1.0
set memory_worst_late 1.0
set memory_worst_early 1.0
foreach role $grade_roles {
    set cell_worst_late [expr {max($cell_worst_late, [dict get $cell_late $role])}]
    set cell_worst_early [expr {min($cell_worst_early, [dict get $cell_early $role])}]
    set memory_worst_late [expr {max($memory_worst_late, [dict get $memory_late $role])}]
    set memory_worst_early [expr {min($memory_worst_early, [dict get $memory_early $role])}]
}

# Derate cells and nets
set_timing_derate -cell_delay -late $cell_worst_late
set_timing_derate -cell_delay -early $cell_worst_early
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# Derate the park store
# An empty list would derate the whole design, so the register file is derated only where it is loaded.
set memory_cells [get_lib_cells -quiet */$memory_cell]
if {[llength $memory_cells]} {
    set_timing_derate -cell_delay -late $memory_worst_late $memory_cells
    set_timing_derate -cell_delay -early $memory_worst_early $memory_cells
}

# Limit transitions and fanout
# At 32 loads the strongest buffer in use reaches the 70 ps at SS.
set_max_transition 70 [current_design]
set_max_fanout 32 [current_design]
if {[llength [all_clocks]]} {
    set_max_transition -clock_path 40 [all_clocks]
}

# Name the clock routing layers of the level for the flow
# Non-leaf clock wires keep to M5 and M6 in a bank and to M6 and M7 at the top.
set clock_layers [dict create amo_bank {M5 M6} salinas_amo {M6 M7}]
set grade_level [current_design]
if {[dict exists $clock_layers $grade_level]} {
    set ::grade_clock_layers [dict get $clock_layers $grade_level]
}
