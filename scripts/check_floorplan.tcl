# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set failures 0
proc fail {message} {
  incr ::failures
  puts "floorplan: FAIL $message"
}
proc pass {message} {
  puts "floorplan: ok $message"
}
proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# Load the placed level with its clocks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_def $::env(RESULTS_DIR)/3_place.def
read_sdc $::env(RESULTS_DIR)/3_place.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan: checking $level, die [um [$die dx]] x [um [$die dy]] um"

# Routing layers of the flow
set layers [dict get {amo_bank {M2 M6} salinas_amo {M2 M7}} $level]
if {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] eq $layers} {
  pass "routing layers [join $layers -]"
} else {
  fail "routing layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), not [join $layers -]"
}
set top_level [[$tech findLayer [lindex $layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Utilization: cells, taps and macros over the core
set cell_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]

# Side of the die that a pin lies on
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan chains: from a net, through buffers, the scan inputs, block pins and ports that it reaches
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops of the chain from a scan input to its scan output
proc trace {in_port out_port} {
  set flops {}
  set seen {}
  set net [[$::block findBTerm $in_port] getNet]
  while {1} {
    set next [lsearch -all -inline -index 0 [reached $net] flop]
    if {[llength $next] > 1} {
      fail "chain $in_port branches to [llength $next] scan inputs"
      return $flops
    }
    if {[llength $next] == 0} {
      if {[lsearch -exact -index 1 [reached $net] $out_port] < 0} {
        fail "chain $in_port ends after [llength $flops] flops without reaching $out_port"
      }
      return $flops
    }
    set flop [lindex $next 0 1]
    if {[dict exists $seen $flop]} {
      fail "chain $in_port loops"
      return $flops
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Flops that a chain must hold: every flop but the reset synchronizers, which have no scan twin
proc check_flops {chained} {
  set scan 0
  set spares 0
  set plain {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      check_spare $inst
      incr spares
      continue
    }
    if {[string match SDF* $master]} {
      incr scan
      if {![dict exists $chained $inst]} {
        fail "scan flop [$inst getName] is on no chain"
      }
    } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    fail "[llength $plain] flops without scan, such as [lindex $plain 0]"
  }
  if {$scan == [dict size $chained] && [llength $plain] == 0} {
    pass "all $scan scan flops on the chains, $spares spare cells off them"
  }
}

# A spare stays off the chains and clocks: every input on a tie cell, every output open
proc check_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {![string match TIE* $driver]} {
        fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied"
      }
    } elseif {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      fail "spare [$inst getName] drives [$net getName]"
    }
  }
}

# Chain of one clock only
proc check_clock {name flops} {
  foreach clock [all_clocks] {
    set registers {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set registers [sta::sta_to_db_inst $cell] 1
    }
    set mine 0
    foreach flop $flops {
      incr mine [dict exists $registers $flop]
    }
    if {$mine == [llength $flops]} {
      return [get_full_name $clock]
    }
  }
  fail "chain $name mixes clocks"
  return ""
}

# Scan enable of every scan flop and clock gate comes from the port, through buffers or pairs of inverters
proc check_enable {} {
  set flops 0
  foreach inst [$::block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flops
    }
  }
  set ends {}
  set inverted 0
  set nets [list [list [[$::block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SE"} {
        if {$parity} {
          incr inverted
        } else {
          dict set ends $inst 1
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set next [expr {$parity ^ [string match INV* $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $next]
          }
        }
      }
    }
  }
  if {[dict size $ends] == $flops} {
    pass "scan_en reaches all $flops scan and test enables"
  } else {
    fail "scan_en reaches [dict size $ends] of $flops scan and test enables ($inverted inverted)"
  }
}

if {$level eq "amo_bank"} {
  source [file join [file dirname [info script]] check_floorplan_bank.tcl]
} else {
  source [file join [file dirname [info script]] check_floorplan_top.tcl]
}

if {$failures} {
  puts "floorplan: $level misses $failures targets"
  exit 1
}
puts "floorplan: $level meets its targets"
