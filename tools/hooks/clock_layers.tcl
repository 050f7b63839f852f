# Routing layers of clock and spine trunk nets

# Give every clock net that drives only tree cells the grade's clock layers. The router keeps its clock
# range for nets that reach no clock pin of a register or macro, which leaves out the nets into clock
# gates, and lets other tree nets wander onto signal layers where the range is only preferred.
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set tree_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_only 0
      break
    }
  }
  if {$loads > 0 && $tree_only} {
    lappend tree_nets [$net getName]
  }
}
if {[llength $tree_nets] == 0} {
  utl::error FLW 920 "clock layers: no clock tree nets found"
}
set_net_routing -layers $clock_layers [get_nets $tree_nets]
puts "clock layers: [llength $tree_nets] tree nets on $clock_layers"

# Keep the spine's trunk nets on M4 to M6. A 40-um trunk segment left to the lower layers zigzags
# over M2 to M4 where the spine is crowded, and one such segment reached 76 ps at SS; held to M4 and M5,
# six taps still passed 70 ps. Given M7 as well, the taps took the vertical M7 tracks in the spine, and
# the clock trees stepped between M6 tracks through M5 in 57 places, off the grade's clock layers.
set trunk_nets [lmap net [[ord::get_db_block] getNets] {
  if {[string match spine_* [$net getName]] && [$net isDoNotTouch]} {$net getName} else continue
}]
if {[llength $trunk_nets]} {
  set_net_routing -layers M4-M6 [get_nets $trunk_nets]
  puts "clock layers: [llength $trunk_nets] spine trunk nets on M4-M6"
}
