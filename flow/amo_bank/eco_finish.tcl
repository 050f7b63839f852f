# Bank ECO: the patched and routed layout as the flow's final results
#
# Starts from the patch stage's database, which is the base's final database with the spares
# reconnected and the changed nets' wires taken out, and writes into it the changed nets' wiring from
# the routing stage's DEF, shape for shape. Every held net so stays the very object that the flow
# wrote, and the extraction reads it as it read the base. (Reading the whole DEF back instead changes
# the extraction of held nets: on the base itself that moved the bank's clock latency by 5.5 ps.)
# Then it writes the final database, DEF, netlist and parasitics into the ECO's results, as the
# flow's finish stage does for the base. The patch adds, removes and moves no cell, so the base's
# fill stays as it is; this stage fails if the cell count differs from the base's.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

foreach name {ECO_PATCHED_ODB ECO_ROUTED_DEF ECO_NETS ECO_BASE_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 960 "eco finish: $name is not set or not there"
  }
}

# Count the base's cells from its DEF's COMPONENTS header
proc def_components {path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
      close $channel
      return $count
    }
  }
  close $channel
  utl::error FLW 961 "eco finish: no COMPONENTS section in $path"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets, by their DEF names
set channel [open $::env(ECO_NETS)]
set changed [dict create]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    dict set changed [string trim $line] 1
  }
}
close $channel

# Their entries in the routed DEF
set channel [open $::env(ECO_ROUTED_DEF)]
set entries [dict create]
set inside 0
set name ""
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s+- (\S+)} $line -> found]} {
    set name [expr {[dict exists $changed $found] ? $found : ""}]
  }
  if {$name ne ""} {
    dict append entries $name "$line\n"
  }
}
close $channel
if {[dict size $entries] != [dict size $changed]} {
  utl::error FLW 963 "eco finish: [dict size $entries] of [dict size $changed] changed nets in $::env(ECO_ROUTED_DEF)"
}

# Write one net's DEF wiring with the wire encoder
proc encode_wire {net text} {
  set ndr NULL
  if {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> rule_name]} {
    set ndr [$::block findNonDefaultRule $rule_name]
    if {$ndr eq "NULL"} {
      utl::error FLW 964 "eco finish: no rule $rule_name for [$net getName]"
    }
    $net setNonDefaultRule $ndr
  }
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    return 0
  }
  set routing [string range $text [expr {$start + 1}] end]
  set routing [string range $routing 0 [expr {[string first ";" $routing] - 1}]]
  if {[regexp {\+ } $routing]} {
    utl::error FLW 965 "eco finish: [$net getName] has attributes after its wiring"
  }
  set tokens [regexp -all -inline {\S+} $routing]
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 966 "eco finish: [$net getName] still has wire in the patched database"
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x ""
  set y ""
  set shapes 0
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - NEW {
        set layer [$::tech findLayer [lindex $tokens [incr i]]]
        if {$layer eq "NULL"} {
          utl::error FLW 967 "eco finish: unknown layer [lindex $tokens $i] in [$net getName]"
        }
        set taper 0
        if {[lindex $tokens [expr {$i + 1}]] eq "TAPER"} {
          set taper 1
          incr i
        }
        if {$ndr ne "NULL" && !$taper} {
          $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      ( {
        set nx [lindex $tokens [incr i]]
        set ny [lindex $tokens [incr i]]
        if {[lindex $tokens [incr i]] ne ")"} {
          utl::error FLW 968 "eco finish: point with an extension in [$net getName]"
        }
        if {$nx ne "*"} { set x $nx }
        if {$ny ne "*"} { set y $ny }
        $encoder addPoint $x $y
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
          utl::error FLW 968 "eco finish: bad RECT in [$net getName]"
        }
        $encoder addRect $x1 $y1 $x2 $y2
        incr i 6
      }
      default {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $token]
          if {$via eq "NULL"} {
            utl::error FLW 969 "eco finish: unknown token $token in [$net getName]"
          }
          $encoder addVia $via
        }
      }
    }
    incr shapes
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $shapes
}

set written 0
dict for {name text} $entries {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 970 "eco finish: changed net $name is not in $::env(ECO_PATCHED_ODB)"
  }
  if {[encode_wire $net $text]} {
    incr written
  }
}
puts "eco finish: wiring of $written changed nets written from $::env(ECO_ROUTED_DEF)"

set cells [llength [$block getInsts]]
set base_cells [def_components $::env(ECO_BASE_DEF)]
if {$cells != $base_cells} {
  utl::error FLW 962 "eco finish: $cells cells against the base's $base_cells"
}
puts "eco finish: $cells cells, as in the base, fill unchanged"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# As the flow's finish: the routing obstructions leave the final DEF
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Parasitics for the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "eco finish: 6_final.odb, .def, .v and .spef in $::env(RESULTS_DIR)"
