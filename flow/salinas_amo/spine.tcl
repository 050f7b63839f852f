# Spine repeaters

# A trunk stage drives 40 um of spine wire. Stages of 61 um, sized on the platform's average wire,
# gave up to 146 ps at repeater inputs on the extracted routing at SS, against the 70-ps limit. A tap
# drives the branch into a bank, whose view limits its pins to 60 ps and more: a BUFx6f gave 87 ps.
namespace eval spine {
  variable bank_pins {^(in[01]|l2_rsp)_(data|valid)(\[|$)}
  variable root_cell BUFx16f_ASAP7_75t_R
  variable trunk_cell BUFx12f_ASAP7_75t_R
  variable tap_cell BUFx12f_ASAP7_75t_R
  variable inverting_cell INVx4_ASAP7_75t_R
  variable segment 40.0
  variable column_width 30.0
  variable pure
  variable added {}
}

proc spine::is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc spine::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc spine::input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spine::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc spine::centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Whether a repeater drives nothing but repeaters and bank pins of the broadcasts
proc spine::is_pure {inst} {
  variable pure
  variable bank_pins
  set name [$inst getName]
  if {[info exists pure($name)]} {
    return $pure($name)
  }
  set net [spine::output_net $inst]
  set result [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
  if {$result} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] getType] eq "BLOCK"} {
        set result [expr {$result && [regexp $bank_pins [[$iterm getMTerm] getName]]}]
      } else {
        set result [expr {$result && [spine::is_repeater $load] && [spine::is_pure $load]}]
      }
    }
  }
  set pure($name) $result
  return $result
}

# Bank pins below a net through pure repeaters, each with its inversion, and the repeaters passed
proc spine::collect {net inverted pins_name repeaters_name} {
  variable bank_pins
  upvar $pins_name pins $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "BLOCK"} {
      if {[regexp $bank_pins [[$iterm getMTerm] getName]]} {
        lappend pins [list $iterm $inverted]
      }
    } elseif {[spine::is_repeater $load] && [spine::is_pure $load]} {
      lappend repeaters $load
      set flip [string match INV* [[$load getMaster] getName]]
      spine::collect [spine::output_net $load] [expr {$inverted ^ $flip}] pins repeaters
    }
  }
}

# Put a new repeater at a place near (x, y), on the rows, between two nets
proc spine::add {master name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  # Name the cell apart from its output net, since a netlist may not give both one name
  set inst [odb::dbInst_create $block $master ${name}_repeater]
  set column [expr {round(($x * $dbu - [$core xMin]) / $site_width)}]
  set line [expr {round(($y * $dbu - [$core yMin]) / $row_height)}]
  $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $line * $row_height}]
  $inst setPlacementStatus PLACED
  [spine::input_term $inst] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend spine::added $inst
  return $inst
}

# Find the spine between the rows of banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set spine_bottom [expr {$spine_bottom / double($dbu)}]
set spine_top [expr {$spine_top / double($dbu)}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Find the source net of each broadcast, above its pure repeaters
set sources [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![regexp $spine::bank_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [spine::driver $net]
      if {$driver eq "" || ![spine::is_repeater $driver] || ![spine::is_pure $driver]} {
        break
      }
      set net [[spine::input_term $driver] getNet]
    }
    if {$net ne "NULL" && [spine::driver $net] ne ""} {
      dict set sources [$net getName] $net
    }
  }
}

# Order the broadcasts by the height of their sources, so that each trunk runs close to its source
set keyed {}
dict for {name net} $sources {
  lappend keyed [list [lindex [spine::centre [[spine::driver $net] getBBox]] 1] $name]
}
set order [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]

# Rebuild each broadcast, with the trunks spread over the height of the spine.
# Timing-driven placement buffers the broadcasts as trees of up to 29 repeaters, which miss the
# one-cycle transport, so each becomes a trunk of evenly spaced repeaters with a tap at each column.
set db [ord::get_db]
set root_master [$db findMaster $spine::root_cell]
set trunk [$db findMaster $spine::trunk_cell]
set tap [$db findMaster $spine::tap_cell]
set inverting [$db findMaster $spine::inverting_cell]
set margin 2.0
set count [dict size $sources]
set index 0
set removed 0
foreach name $order {
  set net [dict get $sources $name]
  set pins {}
  set repeaters {}
  spine::collect $net 0 pins repeaters
  set inversions [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $inversions] != 1} {
    utl::warn FLW 930 "spine: $name reaches its banks both inverted and not, left as placed"
    continue
  }
  lassign [spine::centre [[spine::driver $net] getBBox]] source_x source_y
  set y [expr {$spine_bottom + $margin + ($index + 0.5) * ($spine_top - $spine_bottom - 2 * $margin) / $count}]

  # Take out the repeaters of placement
  foreach repeater $repeaters {
    set output [spine::output_net $repeater]
    odb::dbInst_destroy $repeater
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  incr removed [llength $repeaters]

  # Group the pins by column, west and east of the source
  set columns {}
  foreach pin $pins {
    set iterm [lindex $pin 0]
    lappend columns [list [lindex [spine::centre [$iterm getBBox]] 0] $iterm]
  }
  set groups {}
  foreach column [lsort -real -index 0 $columns] {
    lassign $column x iterm
    if {[llength $groups] && $x - [lindex $groups end 0] < $spine::column_width} {
      lset groups end 1 [concat [lindex $groups end 1] [list $iterm]]
    } else {
      lappend groups [list $x [list $iterm]]
    }
  }

  # Drive the trunk from a stage beside the source, behind an inverter where the old tree inverted
  set root [odb::dbNet_create $block "spine_${index}_root"]
  if {[lindex $inversions 0]} {
    set inverted [odb::dbNet_create $block "spine_${index}_inverted"]
    spine::add $inverting "spine_${index}_inverted" $source_x $source_y $net $inverted
    spine::add $root_master "spine_${index}_root" $source_x $source_y $inverted $root
  } else {
    spine::add $root_master "spine_${index}_root" $source_x $source_y $net $root
  }

  # Run a trunk each way, a repeater every segment, and tap each column from the segment that passes it
  foreach side {west east} {
    set reached {}
    foreach group [lsort -real -index 0 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $groups] {
      if {($side eq "west") == ([lindex $group 0] < $source_x)} {
        lappend reached $group
      }
    }
    if {$reached eq {}} {
      continue
    }
    set far [lindex $reached end 0]
    set steps [expr {max(1, int(ceil(abs($far - $source_x) / $spine::segment)))}]
    set pitch [expr {($far - $source_x) / $steps}]
    set segment_net $root
    set stage_x $source_x
    set step 0
    foreach group $reached {
      lassign $group x iterms
      while {abs($x - $stage_x) > abs($pitch) + 0.001} {
        incr step
        set stage_x [expr {$source_x + $step * $pitch}]
        set next [odb::dbNet_create $block "spine_${index}_${side}_$step"]
        spine::add $trunk "spine_${index}_${side}_$step" $stage_x $y $segment_net $next
        set segment_net $next
      }
      set branch [odb::dbNet_create $block "spine_${index}_tap_[expr {round($x)}]"]
      foreach iterm $iterms {
        $iterm connect $branch
      }
      spine::add $tap "spine_${index}_tap_[expr {round($x)}]" $x $spine_middle $segment_net $branch
    }
  }
  incr index
}

# Keep the repeaters and their nets from later repairs, and join them to the supplies
foreach inst $spine::added {
  $inst setDoNotTouch 1
  [spine::output_net $inst] setDoNotTouch 1
}
global_connect
puts "spine: $index broadcasts rebuilt, $removed repeaters of placement taken out, [llength $spine::added] put in"

# Port repeaters in the channels
source [file join [file dirname [info script]] channels.tcl]

# Spare cells along the spine
source [file join [file dirname [info script]] spares.tcl]
