# Layout targets outside sign-off
# Seen to fail on a copy of the placed bank with scan_out[1] moved to the west edge, and at the top on
# sign-off drops of 0.93% and 1.68% and on a flat skew of 44.7 ps against a bound of 30 ps.

package require json

set failures 0
proc fail {message} {
  incr ::failures
  puts "targets: FAIL $message"
}
proc pass {message} {
  puts "targets: ok $message"
}
proc finish {} {
  if {$::failures} {
    puts "targets: FAIL, $::failures failures"
    exit 1
  }
  puts "targets: PASS"
  exit 0
}
set root [file dirname [file dirname [file normalize [info script]]]]

# Load the final level, from its DEF with the flow's LEFs or from a database
if {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT) ne ""} {
  set layout $::env(FINAL_LAYOUT)
} else {
  set layout $::env(RESULTS_DIR)/6_final.def
}
if {![file readable $layout]} {
  fail "cannot read $layout"
  finish
}
puts "targets: reading $layout"
if {[catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $layout
  }
} reason] || [ord::get_db_block] eq "NULL"} {
  fail "cannot load $layout: $reason"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
set level [$block getName]
if {$level ni {amo_bank salinas_amo}} {
  fail "design $level is neither amo_bank nor salinas_amo"
  finish
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "targets: $level, die [format {%.3f x %.3f} [um [$die dx]] [um [$die dy]]] um"

# Edge of an outline that a box touches
proc side {box outline} {
  if {[$box yMax] == [$outline yMax]} { return north }
  if {[$box yMin] == [$outline yMin]} { return south }
  if {[$box xMin] == [$outline xMin]} { return west }
  if {[$box xMax] == [$outline xMax]} { return east }
  return inside
}

# Sort instances: macros, fill and decaps, taps, and cells by threshold
set macros {}
set area 0
set vts {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
    incr cells
    if {![regexp {_(R|L|SL)$} [$master getName] -> vt]} {
      set vt other
    }
    dict incr vts $vt
  }
}

# SLVT at most 32% of the cells, fill, decaps and taps aside
if {$cells == 0} {
  fail "no standard cells"
} else {
  set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
  set share [expr {100.0 * $slvt / $cells}]
  set counts [lmap {vt count} $vts {list $vt $count}]
  set summary "SLVT [format %.1f $share]% of $cells cells ([join [lsort -index 0 $counts] {, }])"
  if {$share <= 32} {
    pass $summary
  } else {
    fail "$summary, over 32%"
  }
}

# Signal ports of the level, by the edge they lie on
proc port_sides {} {
  set sides {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      dict set sides [$bterm getName] unplaced
      continue
    }
    dict set sides [$bterm getName] [side [[lindex $bpins 0] getBBox] $::die]
  }
  return $sides
}

if {$level eq "amo_bank"} {
  # Outline of 1.6:1 and 54% utilization, to the floorplan check's tolerances of 0.02 and one point
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {$width / $height}]
  if {abs($ratio - 1.6) <= 0.02} {
    pass "outline [format {%.3f:1} $ratio]"
  } else {
    fail "outline [format {%.3f:1} $ratio], not 1.6:1 within 0.02"
  }
  # The specification sets 54% on the placed bank, which the floorplan check holds before this one
  # runs. The final figure adds the clock tree and the hold buffers, and is only reported.
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  puts "targets: final utilization [format %.1f $utilization]%, for the record"

  # Every port on the north edge, the long one, which faces the spine
  set before $failures
  if {$width <= $height} {
    fail "the north edge is not the long one"
  }
  set ports [port_sides]
  dict for {name edge} $ports {
    if {$edge ne "north"} {
      fail "port $name on the $edge edge"
    }
  }
  if {$failures == $before} {
    pass "all [dict size $ports] ports on the north edge"
  }
} else {
  # Four banks each side of the spine, channels of at most 12 um between them
  set south {}
  set north {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
      lappend south [list [$box xMin] $macro]
    } else {
      lappend north [list [$box xMin] $macro]
    }
  }
  if {[llength $south] != 4 || [llength $north] != 4} {
    fail "[llength $south] banks south and [llength $north] north of the spine, not four and four"
  }
  set widest 0
  set before $failures
  foreach row [list $south $north] {
    set previous ""
    foreach entry [lsort -integer -index 0 $row] {
      set macro [lindex $entry 1]
      set box [$macro getBBox]
      if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        set widest [expr {max($widest, $channel)}]
        if {$channel > 12 || $channel <= 0} {
          fail "channel of [format %.3f $channel] um west of [$macro getName]"
        }
      }
      set previous $box
    }
  }
  if {$failures == $before} {
    pass "channels at most [format %.3f $widest] um wide"
  }

  # Bank ports on the edge that faces the spine
  set before $failures
  foreach macro $macros {
    set box [$macro getBBox]
    set facing [expr {[lsearch -exact -index 1 $south $macro] >= 0 ? "north" : "south"}]
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set edge [side [$iterm getBBox] $box]
      if {$edge ne $facing} {
        fail "pin [$macro getName]/[[$iterm getMTerm] getName] on the bank's $edge edge, away from the spine"
        break
      }
    }
  }
  if {$failures == $before} {
    pass "every bank's ports face the spine"
  }

  # Ports by edge: slice west, L2 east, MMU and clk north, register port, resets and test south
  set before $failures
  set counts {}
  dict for {name edge} [port_sides] {
    set expected ""
    foreach {pattern wanted} {
      {^(req|rsp)[01]_} west
      {^l2_} east
      {^(mmu_|clk$)} north
      {^(csr_|reg_clk$|rst_n$|reg_rst_n$|scan_en$|test_mode$|scan_(in|out)\[)} south
    } {
      if {[regexp $pattern $name]} {
        set expected $wanted
        break
      }
    }
    if {$expected eq ""} {
      fail "port $name has no edge in the pin table"
    } elseif {$edge ne $expected} {
      fail "port $name on the $edge edge, not $expected"
    }
    dict incr counts $edge
  }
  if {$failures == $before} {
    pass "ports on their edges: $counts"
  }
}

# Sign-off figures of a level, from its last whole run. SIGNOFF_SUFFIX names another configuration of
# the level, such as _eco for the ECO's.
proc signoff_figures {level} {
  set name $level[expr {[info exists ::env(SIGNOFF_SUFFIX)] ? $::env(SIGNOFF_SUFFIX) : ""}]
  if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
    set path $::env(SIGNOFF_DIR)/$name/report.json
  } else {
    set path $::root/build/signoff/$name/report.json
  }
  if {![file readable $path]} {
    error "no sign-off report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report] || ![dict exists $report figures]} {
    error "cannot read the figures of $path"
  }
  if {![dict exists $report name] || [dict get $report name] ne $name} {
    error "$path is not a sign-off report of $name"
  }
  return [dict get $report figures]
}

# Drop share of a level, from its locked limits
proc drop_share {name} {
  set path $::root/signoff/$name.limits.toml
  if {[catch {open $path} stream]} {
    fail "cannot read $path"
    return ""
  }
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    fail "no ir_drop_pct in $path"
    return ""
  }
  return $share
}

# Worst static drop of each level, and of both together against 2.5% of the supply. Sign-off holds each
# level to its own share, so this only adds them, worst rail to worst rail, which bounds every rail.
set drops {}
foreach name [expr {$level eq "amo_bank" ? {amo_bank} : {amo_bank salinas_amo}}] {
  set share [drop_share $name]
  if {[catch {signoff_figures $name} figures]} {
    fail $figures
    continue
  }
  if {![dict exists $figures ir_drop_pct] || ![string is double -strict [dict get $figures ir_drop_pct]]} {
    fail "the sign-off report of $name has no ir_drop_pct figure"
    continue
  }
  set drop [dict get $figures ir_drop_pct]
  dict set drops $name $drop
  puts "targets: $name static drop [format %.3f $drop]% of the supply, its share $share%"
}
if {$level eq "salinas_amo" && [dict size $drops] == 2} {
  set total [expr {[dict get $drops amo_bank] + [dict get $drops salinas_amo]}]
  if {$total <= 2.5} {
    pass "static drop of bank and top [format %.3f $total]%, at most 2.5%"
  } else {
    fail "static drop of bank and top [format %.3f $total]%, over 2.5%"
  }
}

# Skew and insertion delay over both levels, from the flat timing report or the logs in its folder. Each
# timed mode and corner gives "FLAT MODE CORNER clock_skew_ps X" and "FLAT MODE CORNER insertion_ps
# EARLIEST LATEST", in ps, and "FLAT MODE CORNER error|fault REASON" when its session went wrong.
if {$level eq "salinas_amo"} {
  set bounds {}
  foreach name {FLAT_SKEW_LIMIT_PS FLAT_INSERTION_LIMIT_PS} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      fail "no bound in $name"
    } else {
      dict set bounds $name $::env($name)
    }
  }
  set sessions {}
  set flat_report [expr {[info exists ::env(FLAT_TIMING)] ? $::env(FLAT_TIMING) : ""}]
  if {[file isdirectory $flat_report]} {
    set flat_files [lsort [glob -nocomplain -directory $flat_report *.log]]
  } else {
    set flat_files [list $flat_report]
  }
  foreach file $flat_files {
    if {[catch {open $file} stream]} {
      fail "cannot read the flat timing report '$file'"
      continue
    }
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^FLAT\s+(\S+)\s+(\S+)\s+(\S+)\s*(.*)$} $line -> mode corner key values]} {
        dict lappend sessions "$mode at $corner" $key [string trim $values]
      }
    }
    close $stream
  }
  if {![dict size $sessions]} {
    fail "no FLAT lines in the flat timing report '$flat_report'"
  }

  # Judge each mode and corner
  dict for {session lines} $sessions {
    set figures {}
    foreach {key values} $lines {
      if {$key in {error fault}} {
        fail "flat timing of $session: $key $values"
      } elseif {$key in {clock_skew_ps insertion_ps}} {
        if {[dict exists $figures $key]} {
          fail "flat timing of $session gives $key twice"
        }
        dict set figures $key [regexp -all -inline {\S+} $values]
      }
    }
    set skew [expr {[dict exists $figures clock_skew_ps] ? [dict get $figures clock_skew_ps] : ""}]
    set insertion [expr {[dict exists $figures insertion_ps] ? [dict get $figures insertion_ps] : ""}]
    if {[llength $skew] != 1 || ![string is double -strict $skew] || $skew < 0} {
      fail "flat timing of $session gives no skew"
      continue
    }
    lassign $insertion earliest latest
    if {[llength $insertion] != 2 || ![string is double -strict $earliest] || ![string is double -strict $latest]
        || $earliest > $latest} {
      fail "flat timing of $session gives no insertion delay"
      continue
    }
    puts "targets: flat $session, skew $skew ps, insertion $earliest to $latest ps"

    # A skew wider than the spread of arrivals, rounding aside, means a malformed report
    if {$skew > $latest - $earliest + 0.5} {
      fail "flat skew $skew ps of $session exceeds its spread of insertion delay"
    }
    if {[dict exists $bounds FLAT_SKEW_LIMIT_PS]} {
      set bound [dict get $bounds FLAT_SKEW_LIMIT_PS]
      if {$skew <= $bound} {
        pass "flat skew of $session at most $bound ps"
      } else {
        fail "flat skew of $session $skew ps, over $bound ps"
      }
    }
    if {[dict exists $bounds FLAT_INSERTION_LIMIT_PS]} {
      set bound [dict get $bounds FLAT_INSERTION_LIMIT_PS]
      if {$latest <= $bound} {
        pass "flat insertion delay of $session at most $bound ps"
      } else {
        fail "flat insertion delay of $session $latest ps, over $bound ps"
      }
    }
  }
}

finish
