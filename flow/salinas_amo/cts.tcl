# Top clock tree settings

# Estimate the clock on M6, where the tree's trunks run
set_wire_rc -clock -layer M6

# Branches behind the clock gates first
source [file join [file dirname [info script]] .. common gated_trees.tcl]
