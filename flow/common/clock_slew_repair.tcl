# Clock-path slew repair of the built tree
#
# The tree builder aims its -max_slew at register clock pins, not at the pins inside the tree. At the
# top, stages of one BUFx4 driving nine leaf buffers reached 42.3 ps at SS once routed, against the
# grade's 40-ps clock-path limit, and routing read 3 to 11 ps more than the placement estimate here on
# the tree's nets. Each cell of the tree whose net has a pin over CLOCK_SLEW_TARGET (ps) on the estimate
# takes the next larger size of its family in the same flavour, in up to four rounds, until no pin is
# over or no larger size is left. Clock gates keep the cell that the RTL gives them.

set ::clock_slew_families {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Next larger cell of a tree cell's family, or "" for the largest or a cell of no family
proc clock_slew_larger {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_(R|L|SL))$} $master -> size flavour]} {
    return ""
  }
  foreach family $::clock_slew_families {
    set index [lsearch -exact $family $size]
    if {$index >= 0 && $index + 1 < [llength $family]} {
      return [lindex $family [expr {$index + 1}]]$flavour
    }
  }
  return ""
}

# Worst estimated slew over the pins of a net
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set clock_slew_target $::env(CLOCK_SLEW_TARGET)
estimate_parasitics -placement
for {set clock_slew_round 1} {$clock_slew_round <= 4} {incr clock_slew_round} {
  set clock_slew_resized {}
  set clock_slew_seen 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set slew [clock_slew_worst [$output getNet]]
    set clock_slew_seen [expr {max($clock_slew_seen, $slew)}]
    if {$slew <= $clock_slew_target} {
      continue
    }
    set larger [clock_slew_larger [[$inst getMaster] getName]]
    if {$larger ne ""} {
      replace_cell [get_cells [$inst getName]] $larger
      lappend clock_slew_resized "[$inst getName] to $larger ([format %.1f $slew] ps)"
    }
  }
  puts "clock slew repair: round $clock_slew_round, worst [format %.1f $clock_slew_seen] ps on the estimate, [llength $clock_slew_resized] cells resized\
    [lrange $clock_slew_resized 0 5]"
  if {![llength $clock_slew_resized]} {
    break
  }
  estimate_parasitics -placement
}
