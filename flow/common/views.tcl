# Views of a routed level at one corner

set corner $::env(VIEW_CORNER)
set level $::env(DESIGN_NAME)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Drop set_driving_cell, which the timing model would add to every arc, and the derates, which the top
# applies to the arcs of the model
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $source] "\n"]
close $source
set constraints $::env(RESULTS_DIR)/views_$corner.sdc
set target [open $constraints w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] "\n"]
close $target
read_sdc $constraints

set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name ${level}_$corner $::env(RESULTS_DIR)/${level}_$corner.lib
# Close each layer in use over the whole block, but keep the shapes of the layers that the level leaves
# open to the routing above it
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$level.lef
  if {[info exists ::env(ABSTRACT_OPEN_LAYERS)]} {
    write_abstract_lef -bloat_factor 0 $lef
    set occupied {}
    set source [open $lef]
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $name ni $occupied} {
        lappend occupied $name
      }
    }
    close $source

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set closed {}
    foreach name $occupied {
      if {$name ni $::env(ABSTRACT_OPEN_LAYERS)} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
          [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        lappend closed $name
      }
    }
    write_abstract_lef -bloat_factor 0 $lef
    puts "views: $level abstract with [join $::env(ABSTRACT_OPEN_LAYERS)] open and [join [lsort $closed]] closed"
  } else {
    write_abstract_lef -bloat_occupied_layers $lef
  }
}
puts "views: $level at the $corner corner"
