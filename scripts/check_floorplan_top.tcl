# Top floorplan and scan targets

# Die of about 577 by 247 um
set width [um [$die dx]]
set height [um [$die dy]]
if {[near $width 577 3] && [near $height 247 4]} {
  pass "die [format {%.3f x %.3f} $width $height] um"
} else {
  fail "die [format {%.3f x %.3f} $width $height] um, not about 577 x 247 um"
}

# Two rows of four banks, south in R0 and north in MX, port edges on the spine
set south {}
set north {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "amo_bank"} {
    fail "macro [$macro getName] of [[$macro getMaster] getName] at the top"
    continue
  }
  set box [$macro getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre < ([$die yMin] + [$die yMax]) / 2} {
    lappend south [list [$box xMin] $macro]
    set expected R0
  } else {
    lappend north [list [$box xMin] $macro]
    set expected MX
  }
  if {[$macro getOrient] ne $expected} {
    fail "bank [$macro getName] turned [$macro getOrient], not $expected"
  }
}
if {[llength $south] != 4 || [llength $north] != 4} {
  fail "banks: [llength $south] south and [llength $north] north, not four and four"
}
set spine_bottom 0
set spine_top [$die yMax]
foreach row [list $south $north] {
  set previous ""
  foreach entry [lsort -integer -index 0 $row] {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel < 10 - 0.01 || $channel > 12} {
        fail "channel of [format %.3f $channel] um west of [[lindex $entry 1] getName]"
      }
    }
    set previous $box
  }
}
foreach entry $south {
  set spine_bottom [expr {max($spine_bottom, [[[lindex $entry 1] getBBox] yMax])}]
}
foreach entry $north {
  set spine_top [expr {min($spine_top, [[[lindex $entry 1] getBBox] yMin])}]
}
set spine [um [expr {$spine_top - $spine_bottom}]]
if {[near $spine 75.6 2]} {
  pass "banks in two rows of four, spine [format %.3f $spine] um"
} else {
  fail "spine [format %.3f $spine] um high, not about 75.6 um"
}

# Top cells in the spine and the channels, none over a bank
set banks [lmap entry [concat $south $north] {[lindex $entry 1] getBBox}]
set in_channels 0
set over 0
set spine_area [expr {[um [$core dx]] * $spine}]
set own_area 0
foreach cell $cells {
  set box [$cell getBBox]
  set own_area [expr {$own_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    continue
  }
  set clear 1
  foreach bank $banks {
    if {[$box xMin] < [$bank xMax] && [$box xMax] > [$bank xMin] && [$box yMin] < [$bank yMax] && [$box yMax] > [$bank yMin]} {
      set clear 0
    }
  }
  if {$clear} {
    incr in_channels
  } else {
    incr over
  }
}
if {$over} {
  fail "$over cells over a bank"
} else {
  pass "all [llength $cells] cells in the spine or the channels, $in_channels in the channels,\
[format %.1f [expr {100.0 * $own_area / $spine_area}]]% of the spine's area"
}

# Ports by edge: slice west and L2 east within the spine, MMU and clk north over the channels with clk
# over the middle one, register, reset and test south over the channels
set lefts [lsort -integer [lmap entry $north {[[lindex $entry 1] getBBox] xMin}]]
set rights [lsort -integer [lmap entry $north {[[lindex $entry 1] getBBox] xMax}]]
set middle_left [lindex $rights 1]
set middle_right [lindex $lefts 2]
proc over_channel {x} {
  global lefts rights
  foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
    if {$x > $right && $x < $left} {
      return 1
    }
  }
  return 0
}
set counts {}
set before $failures
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_centre $bterm] x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set edge [side $bterm]
  set layer [pin_layer $bterm]
  if {[regexp {^(req|rsp)[01]_} $name]} {
    set ok [expr {$edge eq "west" && $y > $spine_bottom && $y < $spine_top && $layer in {M4 M6}}]
  } elseif {[string match l2_* $name]} {
    set ok [expr {$edge eq "east" && $y > $spine_bottom && $y < $spine_top && $layer in {M4 M6}}]
  } elseif {[string match mmu_* $name]} {
    set ok [expr {$edge eq "north" && [over_channel $x] && $layer eq "M7"}]
  } elseif {$name eq "clk"} {
    set ok [expr {$edge eq "north" && $x > $middle_left && $x < $middle_right && $layer eq "M7"}]
  } else {
    set ok [expr {$edge eq "south" && [over_channel $x] && $layer eq "M7"}]
  }
  if {!$ok} {
    fail "port $name on the $edge edge on $layer at [format {%.3f %.3f} [um $x] [um $y]]"
  }
  dict incr counts $edge
}
if {$failures == $before} {
  pass "ports on their edges: $counts"
}

# Reserved M7 tracks: nothing of the top on x = 0.016 + 0.192k, and supply straps as single 32-nm wires on free tracks
set reserved_start [expr {round(0.016 * $dbu)}]
set reserved_pitch [expr {round(0.192 * $dbu)}]
set half_wire [expr {round(0.016 * $dbu)}]
proc on_reserved {left right} {
  global reserved_start reserved_pitch half_wire
  set k [expr {int(floor(double($left - $reserved_start - $half_wire) / $reserved_pitch))}]
  while {$reserved_start + $reserved_pitch * $k - $half_wire < $right} {
    set track [expr {$reserved_start + $reserved_pitch * $k}]
    if {$left < $track + $half_wire && $right > $track - $half_wire} {
      return 1
    }
    incr k
  }
  return 0
}
set m7 [$tech findLayer M7]
set before $failures
set shapes 0
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Take a via's M7 shape from its definition, moved to where it stands
      set spans {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            lappend spans [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend spans [list [$box xMin] [$box xMax]]
        if {[$box getDY] > [$box getDX]} {
          incr straps
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[$box getDX] != 2 * $half_wire || ($centre - $reserved_start) % ($reserved_pitch / 3) != 0} {
            fail "M7 strap of [$net getName] at x [um [$box xMin]] is [um [$box getDX]] um wide or off its track"
          }
        }
      }
      foreach span $spans {
        incr shapes
        if {[on_reserved {*}$span]} {
          fail "M7 shape of [$net getName] on a reserved track at x [um [lindex $span 0]]"
        }
      }
    }
  }
}
set strap_start [expr {round($::env(M7_STRAP_START) * $dbu)}]
set strap_pitch [expr {round($::env(M7_STRAP_PITCH) * $dbu)}]
set strap_pair [expr {round(0.064 * $dbu)}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] ne $m7} {
        continue
      }
      if {[on_reserved [$shape xMin] [$shape xMax]]} {
        fail "M7 pin [$bterm getName] on a reserved track"
      }
      set phase [expr {(([$shape xMin] + [$shape xMax]) / 2 - $strap_start) % $strap_pitch}]
      if {[$bterm getSigType] ni {POWER GROUND} && ($phase == 0 || $phase == $strap_pair)} {
        fail "M7 pin [$bterm getName] on the track of a supply strap"
      }
    }
  }
}
set grid [$block findTrackGrid $m7]
foreach x [$grid getGridX] {
  if {($x - $reserved_start) % $reserved_pitch == 0} {
    fail "M7 routing track at x [um $x] is reserved"
    break
  }
}
if {$failures == $before} {
  pass "$shapes M7 supply shapes and $straps straps off the reserved tracks, straps 32 nm wide on free tracks"
}

# Top chains: two of clk, one of reg_clk, and every bank chain brought to its pins
set chained {}
foreach {chain clock} {16 clk 17 clk 18 reg_clk} {
  set flops [trace "scan_in\[$chain\]" "scan_out\[$chain\]"]
  foreach flop $flops {
    dict set chained $flop 1
  }
  set found [check_clock $chain $flops]
  if {$found ne $clock} {
    fail "chain $chain shifts on '$found', not $clock"
  }
  pass "chain $chain: [llength $flops] flops of $found"
}
check_flops $chained
set before $failures
foreach entry [concat $south $north] {
  set bank [lindex $entry 1]
  regexp {(\d+)} [$bank getName] -> number
  foreach chain {0 1} {
    set index [expr {2 * $number + $chain}]
    if {[lsearch -exact -index 1 [reached [[$block findBTerm "scan_in\[$index\]"] getNet]] "[$bank getName]/scan_in\[$chain\]"] < 0} {
      fail "scan_in\[$index\] does not reach [$bank getName]/scan_in\[$chain\]"
    }
    set net [[$bank findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL" || [lsearch -exact -index 1 [reached $net] "scan_out\[$index\]"] < 0} {
      fail "[$bank getName]/scan_out\[$chain\] does not reach scan_out\[$index\]"
    }
  }
}
if {$failures == $before} {
  pass "bank chains 0 to 15 reach their banks and ports"
}
check_enable
set enabled [lmap entry [reached [[$block findBTerm scan_en] getNet]] {lindex $entry 1}]
foreach entry [concat $south $north] {
  if {"[[lindex $entry 1] getName]/scan_en" ni $enabled} {
    fail "scan_en does not reach [[lindex $entry 1] getName]/scan_en"
  }
}
