# Top clock tree settings

# Estimate the clock on M6, where the tree's trunks run
set_wire_rc -clock -layer M6

# Fix the spine's repeaters where placement put them
# Legalization after the tree moved one trunk stage of release 1.1 by 9 um, which stretched its wire to
# 50 um and gave 69.2 ps at the next stage's input against the 70-ps limit.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spine_[0-9]+_(root|inverted|east_[0-9]+|west_[0-9]+|tap_[0-9]+)_repeater$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed spine repeaters fixed in place"

# Branches behind the clock gates first
source [file join [file dirname [info script]] .. common gated_trees.tcl]

# Move each clock gate onto the root buffer of its branch, where the legalizer after the tree finds it
# a free place. Placement had left gates up to 24 um from the root buffer that the branch builder puts
# among their registers, and that wire from an x3 gate reached 42.1 ps at SS once routed, against the
# 40-ps clock-path limit. The tree from the clock port is built after this, to the gates' new places.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation $x $y
  incr moved
}
puts "cts: $moved clock gates moved onto the root buffers of their branches"
