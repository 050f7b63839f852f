# Endpoint slacks of a saved stage in the flow's own timing

# Read the stage with the committed constraints, in the corners and mode of this session
set stage $::env(ENDPOINTS_STAGE)
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the wires their parasitics ahead of the constraints, whose port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
if {$stage in {4_cts 5_1_grt}} {
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics [dict get {4_cts -placement 5_1_grt -global_routing} $stage]
} elseif {[info exists ::env(ENDPOINTS_SPEF)]} {
  read_spef $::env(ENDPOINTS_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ENDPOINTS_FILE).spef
  read_spef $::env(ENDPOINTS_FILE).spef
}
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Write each endpoint's worst setup slack at the slow corner and hold slack at the fast one
set corners $::env(CORNERS)
set table [open $::env(ENDPOINTS_FILE) w]
foreach {check side corner} {setup max slow hold min fast} {
  if {$corner ni $corners} {
    continue
  }
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    puts $table "$check\t$pin\t[format %.2f [get_property $end slack]]"
  }
  puts "endpoints: $check at $corner in $mode, [llength $ends] endpoints, worst [format %.1f [get_property [lindex $ends 0] slack]] ps"
}
close $table
