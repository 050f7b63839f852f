# Bank clock tree settings

# Estimate the clock on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# Branches behind the clock gates first
source [file join [file dirname [info script]] .. common gated_trees.tcl]
