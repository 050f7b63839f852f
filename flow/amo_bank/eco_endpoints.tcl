# Slack of the ECO's new endpoints in one corner, on the routed timing's parasitics
#
# Lists the ordering table's clock gate enables (u_key_gate, a gating check each) and every load of
# advance, through the buffers and inverters that repair put on it, with the worst slack through each
# pin: setup at the slow corner, hold at the fast one. Fails when either list is empty or when the
# table does not have one enable an entry.

set corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  set copy [file join $::env(TIMING_GATE_LIBS) [file tail $library]]
  if {[file exists $copy]} {
    set library $copy
  }
  read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set check [dict get {slow setup fast hold} $corner]
set property [dict get {setup slack_max hold slack_min} $check]
proc slack {pin} {
  set value [get_property $pin $::property]
  if {![string is double -strict $value]} {
    utl::error FLW 975 "eco endpoints: no $::property at [get_full_name $pin]"
  }
  return $value
}

# The key gates' enables
set rows {}
set entries 0
foreach inst [[ord::get_db_block] getInsts] {
  # The database keeps the brackets of the netlist's names escaped
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_order_table\.g_entry\[([0-9]+)\]\.u_key_gate\.u_cell$} $name -> e]} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/ENA]
    lappend rows [list key_gate_enable [get_full_name $pin] [slack $pin]]
    set entries [expr {max($entries, $e + 1)}]
  }
}
if {[llength $rows] == 0 || [llength $rows] != $entries} {
  utl::error FLW 976 "eco endpoints: [llength $rows] key gate enables for $entries entries"
}
set gates [llength $rows]

# Loads of advance and of its repair copies
proc through_chain {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
set nets [list [get_nets advance]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[through_chain $pin]} {
      lappend rows [list advance_copy $name [slack $pin]]
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
      lappend nets [get_nets -of_objects $output]
    } else {
      lappend rows [list advance_load $name [slack $pin]]
    }
  }
}
if {[llength $rows] == $gates} {
  utl::error FLW 977 "eco endpoints: advance has no load"
}

set table [open $::env(ECO_ENDPOINTS) w]
puts $table "# $check slack at the $corner corner, ps"
foreach row [lsort -real -index 2 $rows] {
  puts $table [join $row "\t"]
}
close $table
foreach kind {key_gate_enable advance_copy advance_load} {
  set kind_rows [lsearch -all -inline -index 0 $rows $kind]
  if {[llength $kind_rows]} {
    set worst [lindex [lsort -real -index 2 $kind_rows] 0 2]
    puts "eco endpoints: $check at $corner, [llength $kind_rows] ${kind}s, worst [format %.1f $worst] ps"
  }
}
