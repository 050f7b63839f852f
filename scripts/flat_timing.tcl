# Flat timing of Salinas-AMO
# Seen to fail on bad inputs: the top's SPEF given for the banks stopped it at the SPEF's design name, and the
# routed bank's SPEF on the placed bank's netlist left 20160 bank nets unannotated, so it ended FAIL.

set script [file normalize [info script]]
set top salinas_amo
set bank_module amo_bank
set complaint {^(?:Warning|Error|\[WARNING|\[ERROR)}

# Stop a session that cannot be timed
proc fail {reason} {
  puts "FLAT $::mode $::corner error $reason"
  puts FAIL
  exit 2
}

# Note a fault and go on timing, so that the figures are still printed
set faults {}
proc fault {reason} {
  lappend ::faults $reason
  puts "FLAT $::mode $::corner fault $reason"
}

# Run a command, returning what it printed
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: $message"
  }
  return $text
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "the variable $name is not set"
  }
  return $::env($name)
}

# Run every mode and corner as a session of its own
# One corner goes in each session, because with several loaded a generated clock's latency mixes them.
if {![info exists ::env(FLAT_MODE)]} {
  set mode all
  set corner all
  set directory [require FLAT_DIR]
  set threads [require FLAT_THREADS]
  file mkdir $directory
  set keys {setup_ns hold_ns insertion_ps path_skew_ps clock_skew_ps}
  set verdict PASS
  foreach mode [require FLAT_MODES] {
    foreach corner [require FLAT_CORNERS] {
      set log [file join $directory ${mode}_$corner.log]
      puts "flat: timing $mode at $corner, log in $log"
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set start [clock seconds]
      set status 0
      if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script >$log 2>@1}]} {
        set status [lindex $::errorCode end]
      }

      # Read the session's figures
      set found {}
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp "^FLAT $mode $corner (\\S+) (.*)\$" $line -> key value]} {
          puts $line
          dict lappend found $key $value
        } elseif {[string match "flat: *" $line]} {
          puts "  [string range $line 6 end]"
        }
      }
      close $channel
      puts "flat: $mode at $corner took [expr {[clock seconds] - $start}] s and exited with $status"
      if {$status ne "0"} {
        set verdict FAIL
      }
      foreach key $keys {
        if {![dict exists $found $key] || [llength [dict get $found $key]] != 1} {
          puts "flat: $mode at $corner gave no single $key line"
          set verdict FAIL
          continue
        }
        foreach number [lindex [dict get $found $key] 0] {
          if {![string is double -strict $number]} {
            puts "flat: $mode at $corner gave $key '$number', which is no number"
            set verdict FAIL
          }
        }
      }
      foreach key {setup_ns hold_ns} {
        if {[dict exists $found $key] && [string is double -strict [dict get $found $key]]
            && [dict get $found $key] < 0} {
          set verdict FAIL
        }
      }
    }
  }
  puts $verdict
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set start [clock seconds]
proc progress {text} {
  puts "flat: [expr {[clock seconds] - $::start}] s, $text"
}

set mode $::env(FLAT_MODE)
set corner [require FLAT_CORNER]

# Check the inputs
set libraries {}
foreach library [require FLAT_LIBS_[string toupper $corner]] {
  if {$library ni $libraries} {
    lappend libraries $library
  }
}
set spef_name [dict get [require FLAT_SPEF_NAMES] $corner]
set bank_netlist [file join [require FLAT_BANK_OUT] layout final.v]
set top_netlist [file join [require FLAT_TOP_OUT] layout final.v]
set bank_spef [file join [require FLAT_BANK_SPEF_DIR] $spef_name.spef]
set top_spef [file join [require FLAT_TOP_SPEF_DIR] $spef_name.spef]
set sdc [require FLAT_SDC]
set reports [file join [require FLAT_DIR] ${mode}_$corner]
foreach file [list {*}$libraries $bank_netlist $top_netlist $bank_spef $top_spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $reports

# Check that each SPEF describes its level
foreach {file design} [list $top_spef $top $bank_spef $bank_module] {
  set channel [open $file]
  set named ""
  while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> named]} {
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} break
  }
  close $channel
  if {$named ne $design} {
    fail "$file describes '$named', not $design"
  }
}

# Read the libraries of the corner
progress "reading [llength $libraries] libraries for $corner"
foreach library $libraries {
  read_liberty $library
}
set units [capture report_units]
if {![regexp -line {^\s*time 1ps$} $units]} {
  fail "the first library does not set the time unit to 1ps, which the constraints assume"
}

# Link the top with the bank's netlist
proc link_levels {} {
  read_verilog $::bank_netlist
  read_verilog $::top_netlist
  set text [capture [list link_design $::top]]
  foreach line [split $text \n] {
    if {[regexp $::complaint $line] && ![regexp {module \S+ not found\. Creating black box} $line]} {
      fail "link: $line"
    }
  }
  if {[current_design] ne $::top} {
    fail "link gave no design $::top"
  }
  return $text
}

# Find the clock gates that the mode holds open
# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1, which leaves its
# registers untimed. A first reading of the constraints finds those pins, and they are disconnected in a
# fresh link before the real reading, so that the gates pass the clock as they do in silicon.
progress "linking $top with $bank_module from $bank_netlist, to find clock gates held open"
set link_text [link_levels]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 0
capture [list read_sdc $sdc]
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA || name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held [get_full_name $pin]
  }
}

# Link again for timing
progress "linking again"
link_levels

# Check that the banks resolved to their netlist
set banks [get_cells -quiet -filter "ref_name == $bank_module" *]
if {![llength $banks]} {
  fail "$top holds no $bank_module"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    fail "[get_full_name $bank] is a leaf cell, not the $bank_module netlist"
  }
}
set bank_names [lmap bank $banks {get_full_name $bank}]

# Allow only empty boxes, which are physical cells without pins
set boxes [regexp -all -inline {module (\S+) not found\. Creating black box} $link_text]
foreach {line module} $boxes {
  set wired [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name == $module" *]]
  if {[llength $wired]} {
    fail "$module is in no library and has [llength $wired] connected pins"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
progress "[llength $banks] banks ([join $bank_names { }]), $leaf_count leaf instances, empty boxes [lsort -unique [dict values $boxes]]"

# Read the parasitics, each bank's copy with its path
# Read them once, ahead of the constraints, which set every load before anything is timed. A second reading
# before the first timing made nets in the banks heavier, and an in-bank path 205 ps slower than the bank alone.
progress "reading parasitics $top_spef and $bank_spef"
set reads [list $top_spef {}]
foreach bank $bank_names {
  lappend reads $bank_spef [list -path $bank]
}
foreach {file path} $reads {
  set text [capture [list read_spef {*}$path $file]]
  set warnings [regexp -all -line -inline "$complaint.*\$" $text]
  if {[llength $warnings]} {
    fault "[llength $warnings] warnings reading $file [join $path { }], the first: [lindex $warnings 0]"
  }
}

# Release the clock gates held open
foreach name $held {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "no pin $name to release"
  }
  disconnect_pin [get_nets -of_objects $pin] $pin
}
progress "released [llength $held] clock gate pins held at 1 in $mode"

# Read the constraints of the mode and corner
progress "reading $sdc for $mode at $corner"
set propagated [expr {[require FLAT_CLOCKS] eq "propagated"}]
set ::clock_tree_built $propagated
set text [capture [list read_sdc $sdc]]
foreach line [regexp -all -line -inline "$complaint.*\$" $text] {
  fault "constraints: $line"
}
foreach clock [all_clocks] {
  if {$propagated && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Count the nets without parasitics that can switch and have loads
progress "checking parasitic annotation"
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set bank_bare 0
set top_bare 0
set constant 0
set unknown 0
set section none
foreach line [split $text \n] {
  if {[string match "Found * partially*" $line]} {
    set section partial
    continue
  } elseif {[string match "Found *" $line]} {
    set section bare
    continue
  }
  if {$section ne "bare" || ![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set inputs [get_ports -quiet $name]
  } else {
    incr unknown
    continue
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {![llength $inputs]} {
    incr constant
  } elseif {[lsearch -exact $bank_names [lindex [split $name /] 0]] >= 0} {
    incr bank_bare
  } else {
    incr top_bare
  }
}
puts "FLAT $mode $corner unannotated_nets $bank_bare $top_bare"
progress "$unannotated drivers without parasitics ($bank_bare loaded in banks, $top_bare at the top, $constant tie nets), $partial with part"
if {$bank_bare > 0} {
  fault "$bank_bare loaded nets in the banks have no parasitics"
}
if {$top_bare > 0} {
  fault "$top_bare loaded nets at the top have no parasitics"
}
if {$partial > 0} {
  fault "$partial nets have parasitics only in part"
}
if {$unknown > 0} {
  fault "$unknown drivers without parasitics could not be found by name"
}

# Report the worst setup and hold
progress "timing"
foreach {side key} {max setup_ns min hold_ns} {
  set text [capture [list report_worst_slack -$side -digits 3]]
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> slack]} {
    fail "no worst $side slack in '[string trim $text]'"
  }
  puts "FLAT $mode $corner $key [format %.4f [expr {$slack / 1000.0}]]"
  if {$slack < 0} {
    fault "[dict get {max setup min hold} $side] is missed by [format %.1f [expr {-$slack}]] ps"
  }
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > [file join $reports worst_$key.rpt]
  progress "worst $key reported"
}

# Sort the registers and memories into top and banks
set memories {}
foreach cell [get_lib_cells -quiet */*] {
  if {[get_property $cell is_memory]} {
    lappend memories {*}[get_cells -hierarchical -quiet -filter "ref_name == [get_name $cell]" *]
  }
}
set top_registers {}
set bank_registers {}
foreach instance [concat [all_registers -cells] $memories] {
  if {[lsearch -exact $bank_names [lindex [split [get_full_name $instance] /] 0]] >= 0} {
    lappend bank_registers $instance
  } else {
    lappend top_registers $instance
  }
}
progress "[llength $top_registers] registers at the top, [llength $bank_registers] registers and memories in banks"

# Report the worst paths into and out of a bank
foreach {label from to} [list bank_in $top_registers $bank_registers bank_out $bank_registers $top_registers] {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      fault "no $check path for $label"
      puts "FLAT $mode $corner ${label}_${check}_ns none"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    puts "FLAT $mode $corner ${label}_${check}_ns [format %.4f [expr {$worst / 1000.0}]]"
    progress "$label $check slack $worst ps"
    report_checks -from $from -to $to -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 > [file join $reports ${label}_$check.rpt]
  }
}

# Measure clock insertion at every register and memory clock pin. Spare flops, whose clock pins are
# tied, are left out: with them the earliest insertion read 0.0 ps.
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $memories -filter "is_clock == 1"]]
set kept_pins {}
foreach pin $clock_pins {
  if {![string match *spare_* [get_full_name $pin]]} {
    lappend kept_pins $pin
  }
}
set clock_pins $kept_pins
set earliest {}
set latest {}
set unclocked 0
foreach pin $clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
}
if {$earliest eq ""} {
  fail "no clock reaches any of [llength $clock_pins] register and memory clock pins"
}
puts "FLAT $mode $corner insertion_ps [format %.1f $earliest] [format %.1f $latest]"
progress "insertion over [expr {[llength $clock_pins] - $unclocked}] clock pins, $unclocked without a clock in $mode"
report_clock_latency -digits 1 > [file join $reports clock_latency.rpt]

progress "measuring skew"

# Take the largest skew between endpoints joined by a path, at setup and hold, without the uncertainty
proc largest_skew {name} {
  set skews {}
  foreach check {setup hold} {
    set text [capture [list report_clock_skew -$check -digits 1]]
    set file [open [file join $::reports ${name}_$check.rpt] w]
    puts $file $text
    close $file
    foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
      if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $block -> skew]} {
        if {[regexp {No .*found} $block]} continue
        fail "report_clock_skew -$check gave a clock without a skew: [lindex [split $block \n] 0]"
      }
      set uncertainty 0
      regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $block -> uncertainty
      lappend skews [expr {abs($skew - $uncertainty)}]
    }
  }
  if {![llength $skews]} {
    fail "report_clock_skew gave no skew for $name"
    return 0
  }
  tcl::mathfunc::max {*}$skews
}

# Skew of every timed pair, the clock gates' enable checks included, for the record
puts "FLAT $mode $corner path_skew_ps [format %.1f [largest_skew path_skew]]"

# Skew as the specification counts it: over the register and memory clock pins of each clock, the
# latest late arrival less the earliest early one, with no credit for the part of the tree that two
# registers share. Clock gates are left out, since a gate leads its registers by its own branch.
set spreads {}
foreach clock [all_clocks] {
  set pins [all_registers -clock_pins -clock $clock]
  if {[get_name $clock] eq "clk"} {
    set pins [concat $pins [get_pins -quiet -of_objects $memories -filter "is_clock == 1"]]
  }
  set earliest {}
  set latest {}
  set gates 0
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  if {$earliest eq ""} {
    fail "no arrival at the register clock pins of [get_name $clock]"
    continue
  }
  progress "[get_name $clock]: [format %.1f $earliest] ps at $earliest_pin to [format %.1f $latest] ps at $latest_pin, $gates clock gates left out"
  lappend spreads [expr {$latest - $earliest}]
}
if {![llength $spreads]} {
  fail "no clock reaches a register"
  set spreads 0
}
puts "FLAT $mode $corner clock_skew_ps [format %.1f [tcl::mathfunc::max {*}$spreads]]"

# Note the peak memory of the session
if {![catch {open /proc/self/status} channel]} {
  regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
  close $channel
  progress "peak memory [expr {$peak / 1024}] MB"
}

if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts PASS
exit 0
