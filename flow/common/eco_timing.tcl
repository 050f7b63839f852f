# Setup or hold repair of the routed layout in one corner

# Read the routed stage with this corner's libraries, the routed timing's parasitics and the
# constraints, which then take this corner's derates
set check $::env(ECO_CHECK)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Write the layout on under the next stage's name
proc eco_write {} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  write_def $::env(RESULTS_DIR)/$::env(ECO_TO).def
}

# Count the endpoints that the routed timing of each mode puts under the margin
set margin [dict get [list setup $::env(ECO_SETUP_MARGIN) hold $::env(HOLD_SLACK_MARGIN)] $check]
set misses {}
foreach table $::env(ECO_ENDPOINTS) {
  set channel [open $table]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength [split $line "\t"]] != 3} {
      utl::error FLW 941 "eco timing: cannot read '$line' in $table"
    }
    lassign [split $line "\t"] kind pin slack
    if {$kind eq $check && $slack < $margin && $pin ni $misses} {
      lappend misses $pin
    }
  }
  close $channel
}
if {![llength $misses]} {
  puts "eco timing: no $check endpoint under $margin ps in the routed timing, nothing to repair"
  eco_write
  exit
}
puts "eco timing: [llength $misses] $check endpoints under $margin ps: [lrange $misses 0 9]"

# Repair in this corner, then place the new and resized cells and route the nets that changed
remove_fillers
global_route -start_incremental
if {$check eq "setup"} {
  repair_timing -setup -setup_margin $margin -verbose
} else {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_write
