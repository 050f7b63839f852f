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
