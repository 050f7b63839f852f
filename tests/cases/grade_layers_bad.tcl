# Bad copy of a routed level for the grade-layers check

# Load the routed level
set source $::env(SOURCE_LAYOUT)
set bad $::env(BAD_LAYOUT)
set expect [file rootname $bad].expect
puts "grade_layers_bad: reading $source"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Decode a net's wire into a list of steps, each an opcode with its operands, and the junction id that
# a point or via had in the old wire. A RULE step belongs to the path before it. The decoder's getRect
# takes output arguments that Tcl cannot pass, so a patch's four offsets are read from the wire's data.
set decoder [odb::dbWireDecoder]
proc wire_steps {net} {
  global decoder
  set steps {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL] }
      1 - 2 - 3 {
        set kind [dict get {1 junction 2 short 3 vwire} $op]
        lappend steps [list $kind [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
      }
      4 - 5 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      6 { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        set start [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {[$net getWire] getData [expr {$start + $offset}]}]]
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lset steps end 3 [$decoder getRule] }
      default { error "opcode $op in the wire of [$net getName]" }
    }
  }
  return $steps
}

# Replace a net's wire by the given steps
proc write_wire {net steps} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach step $steps {
    set operands [lassign $step kind]
    switch $kind {
      path {
        lassign $operands layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short - vwire {
        lassign $operands layer type rule old
        set command [dict get {junction newPathJunction short newPathShort vwire newPathVirtualWire} $kind]
        if {$rule eq "NULL"} {
          $encoder $command [dict get $junctions $old] $layer $type
        } else {
          $encoder $command [dict get $junctions $old] $layer $type $rule
        }
      }
      point {
        lassign $operands old x y ext
        if {$ext eq ""} {
          dict set junctions $old [$encoder addPoint $x $y]
        } else {
          dict set junctions $old [$encoder addPoint $x $y $ext 0]
        }
      }
      via { dict set junctions [lindex $operands 0] [$encoder addVia [lindex $operands 1]] }
      tech_via { dict set junctions [lindex $operands 0] [$encoder addTechVia [lindex $operands 1]] }
      rect { $encoder addRect {*}$operands }
      iterm { $encoder addITerm [lindex $operands 0] }
      bterm { $encoder addBTerm [lindex $operands 0] }
    }
  }
  $encoder end
}

# Plain segments of a wire: a path of exactly two points, as {index of the path, layer, x0 y0 x1 y1}
proc segments {steps} {
  set found {}
  for {set index 0} {$index + 2 < [llength $steps]} {incr index} {
    lassign [lrange $steps $index [expr {$index + 3}]] path first second next
    if {[lindex $path 0] ne "path" || [lindex $first 0] ne "point" || [lindex $second 0] ne "point" ||
        [lindex $next 0] ni {path junction short vwire ""}} {
      continue
    }
    lappend found [list $index [[lindex $path 1] getName] {*}[lrange $first 2 3] {*}[lrange $second 2 3]]
  }
  return $found
}

# Expected lines of the check, as regular expressions
set patterns {}
proc literal {text} {
  regsub -all {[][\\.*^$+?(){}|]} $text {\\&}
}

# Move the longest non-leaf clock segment two layers down, onto the next layer of the same direction.
# A net is taken as non-leaf when every sink is a buffer or inverter, as the check's forward walk does.
set permitted [dict get {amo_bank {M5 M6} salinas_amo {M6 M7}} $level]
set best {}
set best_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || ![regexp {^\w+$} [$net getName]]} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      incr buffers [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
    }
  }
  if {!$sinks || $buffers != $sinks || [llength [$net getBTerms]]} {
    continue
  }
  foreach segment [segments [wire_steps $net]] {
    lassign $segment index layer x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$layer in $permitted && $length > $best_length} {
      set best [list $net {*}$segment]
      set best_length $length
    }
  }
}
if {![llength $best]} {
  puts "grade_layers_bad: FAIL no non-leaf clock segment on [join $permitted { or }]"
  exit 1
}
lassign $best net index layer x0 y0 x1 y1
set lower M[expr {[string index $layer 1] - 2}]
set lower_layer [$tech findLayer $lower]
set steps [wire_steps $net]
set rule [lindex $steps $index 3]
if {$rule ne "NULL"} {
  set rule [[$rule getNonDefaultRule] getLayerRule $lower_layer]
}
lset steps $index [list path $lower_layer [lindex $steps $index 2] $rule]
write_wire $net $steps
puts "grade_layers_bad: moved [$net getName] from $layer to $lower, [um $x0] [um $y0] to [um $x1] [um $y1] um"
lappend patterns "^grade_layers: FAIL [literal [$net getName]] has \[0-9.\]+ um on $lower at \[0-9.\]+ \[0-9.\]+, away from its pins\$"

# Shift the longest vertical M7 signal segment of the top one track over, onto the reserved track beside it
if {$level eq "salinas_amo"} {
  set first_track [expr {round(0.016 * $dbu)}]
  set step [expr {round(0.192 * $dbu)}]
  set pitch [expr {round(0.064 * $dbu)}]
  set best {}
  set best_length 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || ![regexp {^\w+$} [$net getName]]} {
      continue
    }
    foreach segment [segments [wire_steps $net]] {
      lassign $segment index layer x0 y0 x1 y1
      set offset [expr {($x0 - $first_track) % $step}]
      if {$layer eq "M7" && $x0 == $x1 && $offset in [list $pitch [expr {2 * $pitch}]] && abs($y1 - $y0) > $best_length} {
        set best [list $net {*}$segment]
        set best_length [expr {abs($y1 - $y0)}]
      }
    }
  }
  if {![llength $best]} {
    puts "grade_layers_bad: FAIL no vertical M7 signal segment on a free track"
    exit 1
  }
  lassign $best net index layer x0 y0 x1 y1
  set track [expr {($x0 - $first_track) % $step == $pitch ? $x0 - $pitch : $x0 + $pitch}]
  set steps [wire_steps $net]
  lset steps [expr {$index + 1}] 2 $track
  lset steps [expr {$index + 2}] 2 $track
  write_wire $net $steps
  puts "grade_layers_bad: moved [$net getName] on M7 from x = [um $x0] to the reserved track x = [um $track] um,\
    y [um $y0] to [um $y1] um"
  lappend patterns "^grade_layers: FAIL [literal [$net getName]] has an M7 shape on the reserved track\
    x = [literal [um $track]] um, at y \[0-9.\]+ um\$"
}

# Write the bad layout and the lines that the check must print on it
file mkdir [file dirname $bad]
write_def $bad
set file [open $expect w]
puts $file [join $patterns \n]
close $file
puts "grade_layers_bad: wrote $bad and $expect"
exit 0
