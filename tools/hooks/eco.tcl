# Repair of the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Route again the nets of the router's last violations, with their old wires taken out. A knot at a
# memory's pin edge, which 64 rounds of the full route left, opens once the other nets stand.
set knots {}
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc]} {
  set channel [open $drc]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $knots} {
      lappend knots $name
    }
  }
  close $channel
}
# Route nets again with their old wires taken out, on new global routes if asked
proc eco_route {names {global 0}} {
  if {$global} {
    global_route -start_incremental
  }
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$global} {
    global_route -end_incremental
  }
  detailed_route -droute_end_iter 64 -verbose 1
}
if {[llength $knots]} {
  puts "eco: routing again [llength $knots] nets of the router's violations: [lrange $knots 0 9]"
  eco_route $knots
}

# Clock tree nets: those that drive only buffers, inverters and clock gates
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set tree_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_only 0
      }
    }
  }
  if {$loads && $tree_only} {
    lappend tree_nets $net
  }
}

# Wire of a tree net below the clock layers and more than 1 um from every pin of the net
set clock_bottom [[[[ord::get_db] getTech] findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set reach [$block getDbUnitsPerMicron]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc eco_boxes {net} {
  global paths path path_shape
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc eco_off_layer {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pieces {}
  foreach box [eco_boxes $net] {
    lassign $box level x0 y0 x1 y1
    if {$level >= $::clock_bottom} {
      continue
    }
    set stub 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $::reach && $y0 >= $py0 - $::reach && $x1 <= $px1 + $::reach && $y1 <= $py1 + $::reach} {
        set stub 1
        break
      }
    }
    if {!$stub} {
      lappend pieces [list $x0 $y0 $x1 $y1]
    }
  }
  return $pieces
}
proc eco_beside {net pieces margin} {
  foreach box [eco_boxes $net] {
    lassign $box level x0 y0 x1 y1
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$x1 >= $px0 - $margin && $x0 <= $px1 + $margin && $y1 >= $py0 - $margin && $y0 <= $py1 + $margin} {
        return 1
      }
    }
  }
  return 0
}

# Route again, with single spacing, each tree net with wire off the clock layers and the double-spaced
# tree nets within 0.2 um of that wire, and from the third round the signal nets there too, on new
# global routes. Beside a double-spaced tree wire on M6, such a net stepped to
# the next M6 track through M5 and M4, off the grade's clock layers. Every tree net built without
# the double spacing gave a flat clock tree 15 ps later at its last register.
set near [expr {round(0.2 * $reach)}]
for {set round 1} {$round <= 4} {incr round} {
  set pieces {}
  set jogs {}
  foreach net $tree_nets {
    set off [eco_off_layer $net]
    if {[llength $off]} {
      lappend jogs $net
      lappend pieces {*}$off
    }
  }
  if {![llength $jogs]} {
    break
  }
  set neighbours {}
  foreach net $tree_nets {
    if {$net ni $jogs && [$net getNonDefaultRule] ne "NULL" && [eco_beside $net $pieces $near]} {
      lappend neighbours $net
    }
  }

  # From the third round on, take up the signal wires beside the pieces as well
  if {$round >= 3} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [eco_beside $net $pieces $near]} {
        lappend neighbours $net
      }
    }
  }
  set names [lmap net [concat $jogs $neighbours] {$net getName}]
  puts "eco: round $round, [llength $pieces] pieces of clock tree wire off the clock layers in\
    [llength $jogs] nets, routed again with single spacing with [llength $neighbours] beside them: [lrange $names 0 19]"
  foreach net [concat $jogs $neighbours] {
    $net setNonDefaultRule NULL
  }
  eco_route $names [expr {$round >= 3}]
}

# Extract the routed wires; the timer takes them through a SPEF file
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_extract

# Count what the repair is for
proc eco_report {when} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: $when, setup [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps, $slews slew and $caps capacitance violations"
  return [expr {$slews + $caps}]
}
# Repair only slew and capacitance here. Setup and hold are repaired after this session, in one
# session a corner on the routed timing's parasitics, because this session holds both corners and its
# extraction reads about 13% more wire capacitance than the routed timing's.
set limits [eco_report "routed"]

# Give the driver of a held net that misses its slew limit the next faster flavour of the same cell.
# The spine's repeaters are held from the repair below, and a root that drives both trunks reached
# 74 ps against 70. The flavours share the footprint and pins, so the wires stay as they are.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] match pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 940 "eco: cannot read the slew report line '$line'"
    }
  }
  return [lsort -unique $pins]
}
proc eco_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
for {set round 1} {$round <= 2} {incr round} {
  set swapped {}
  foreach name [eco_slew_violators] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set faster [eco_faster [[$inst getMaster] getName]]
      if {$faster eq "" || [$inst getName] in $swapped} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {[$inst swapMaster [[ord::get_db] findMaster $faster]]} {
        lappend swapped [$inst getName]
        puts "eco: [$inst getName] to $faster for the slew at $name"
      }
      $inst setDoNotTouch $held
    }
  }
  if {![llength $swapped]} {
    break
  }
  set limits [eco_report "round $round of faster held drivers, [llength $swapped] swapped"]
}

# Route again, on new global routes, each held net that still misses a slew limit after the faster
# flavours. On the top of commit 6a50da3 a spine net ran 101.6 um of wire, 57.5 um of it on M5, between
# pins 53 um apart, and reached 85.3 ps at a repeater's input; routed again alone it gave 47.3 ps.
set detours {}
foreach name [eco_slew_violators] {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]
      && [[$iterm getNet] getName] ni $detours} {
    lappend detours [[$iterm getNet] getName]
  }
}
if {[llength $detours]} {
  puts "eco: routing again on new global routes [llength $detours] held nets that miss a slew limit: [lrange $detours 0 9]"
  eco_route $detours 1
  eco_extract
  set limits [eco_report "held nets routed again"]
}

# Write the layout for the routed timing, which reads it as DEF
proc eco_write {} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_def $::env(RESULTS_DIR)/5_4_eco.def
}
if {$limits == 0} {
  puts "eco: nothing to repair"
  eco_write
  exit
}

# Repair the limits on extracted wires with the layout tool's own routed repair, which routes and
# extracts again after each round and takes back a round that makes things worse. Hold is left to
# the sessions after this one, as above.
remove_fillers
repair_routed_timing -rounds 3 -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the repaired layout
eco_extract
eco_report "repaired"
eco_write
