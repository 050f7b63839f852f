# Clock-path slew against the constraints' clock-path limit
#
# The grade sets set_max_transition -clock_path on every clock. This check holds each pin of the clock
# network of a routed level to that limit, in one corner and one mode a session: the clock's source
# net, and every net behind a buffer, inverter or clock gate on it, with drivers and loads alike. The
# tree ends at register clock pins and macro pins. A clock that reaches any other kind of pin, a
# clock without a clock-path limit, or a pin without a slew fails the check. Ports are not checked.
# Sign-off's electrical check judges Liberty's limits and the design-wide one.

set failures 0
proc fail {message} {
  incr ::failures
  puts "clock_slew: FAIL $message"
}
proc finish {} {
  if {$::failures} {
    puts "clock_slew: FAIL, $::failures failures"
    exit 1
  }
  puts "clock_slew: PASS"
  exit 0
}

set session_corner $::env(CORNERS)
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/util.tcl

# Keep each clock-path limit that the constraints set, by clock name, and pass the command on
rename ::set_max_transition ::clock_slew_set_max_transition
set ::clock_path_limits {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] != 2} {
      fail "cannot read the clock-path limit 'set_max_transition $args'"
    } else {
      lassign $values limit clocks
      foreach clock $clocks {
        dict set ::clock_path_limits [get_name $clock] $limit
      }
    }
  }
  uplevel 1 [list ::clock_slew_set_max_transition {*}$args]
}

# Read the corner's libraries, the clock gates' from the copies whose arcs from CLK pass the clock
# whatever holds ENA or SE, as the routed timing does
define_corners $session_corner
foreach library $::env([string toupper $session_corner]_LIB_FILES) {
  set copy [file join $::env(TIMING_GATE_LIBS) [file tail $library]]
  if {[file exists $copy]} {
    set library $copy
  }
  read_liberty -corner $session_corner $library
}

# Read the routed level
set layout $::env(FINAL_LAYOUT)
if {![file readable $layout]} {
  fail "cannot read $layout"
  finish
}
puts "clock_slew: reading $layout"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set level [$block getName]

# Extract the wires and read the constraints after the tree, as the routed timing does
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SLEW_SPEF)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Every clock needs a clock-path limit
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "$level has no clock in $mode"
  finish
}
foreach clock $clocks {
  if {![dict exists $::clock_path_limits $clock]} {
    fail "clock $clock has no clock-path limit in $mode"
  }
}
if {$failures} {
  finish
}

# Walk the clock network from each clock's sources. A net is taken once.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    set iterm [$block findITerm $name]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    } elseif {$iterm ne "NULL"} {
      lappend queue [$iterm getNet]
    } else {
      fail "cannot find the source $name of clock [get_name $clock]"
    }
  }
}
set seen {}
set pins {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $name
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      # Through a buffer, inverter or clock gate to its output
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      # A macro's clock pin ends the tree
    } elseif {[get_property [get_pins $name] is_register_clock]} {
      # A register's clock pin ends the tree
    } else {
      fail "the clock reaches $name of $master, which this check does not follow"
    }
  }
}
if {![llength $pins]} {
  fail "no clock network found in $level"
  finish
}

# Hold each pin to the tightest clock-path limit of its clocks
set over {}
set worst 0.0
set worst_pin ""
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
    continue
  }
  set limit {}
  foreach clock [get_property $pin clocks] {
    set value [dict get $::clock_path_limits [get_name $clock]]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    fail "no clock at $name"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew $limit]
  }
}
set over [lsort -real -decreasing -index 1 $over]
set summary "$level $mode $session_corner: [llength $pins] clock pins on [dict size $seen] nets, worst [format %.1f $worst] ps at $worst_pin"
if {[llength $over]} {
  fail "$summary, [llength $over] over the clock-path limit"
  foreach item [lrange $over 0 9] {
    lassign $item name slew limit
    puts "clock_slew:   $name [format %.1f $slew] ps, limit $limit ps"
  }
} else {
  puts "clock_slew: ok $summary, none over the clock-path limit"
}
finish
