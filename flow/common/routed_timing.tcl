# Routed timing in one corner and mode

# Read the routed layout
set session_corner $::env(CORNERS)
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/util.tcl

# Read the corner's libraries, the clock gates' from the copies whose arcs from CLK pass the clock
# whatever holds ENA or SE
define_corners $session_corner
foreach library $::env([string toupper $session_corner]_LIB_FILES) {
  set copy [file join $::env(TIMING_GATE_LIBS) [file tail $library]]
  if {[file exists $copy]} {
    set library $copy
  }
  read_liberty -corner $session_corner $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the wires, then read the constraints, whose port budgets count from the mean clock
# arrival at the registers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Write each endpoint's worst slack: setup at the slow corner, hold at the fast one
set check [dict get {slow setup fast hold} $session_corner]
set side [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set table [open $::env(TIMING_ENDPOINTS) w]
foreach end $ends {
  puts $table "$check\t[get_full_name [get_property $end endpoint]]\t[format %.2f [get_property $end slack]]"
}
close $table
puts "routed timing: $check at $session_corner in $mode, [llength $ends] endpoints, worst [format %.1f [get_property [lindex $ends 0] slack]] ps"
