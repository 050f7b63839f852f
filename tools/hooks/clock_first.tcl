# Clock tree nets first in detailed routing

# Route the non-leaf clock nets first, so that they keep to the layers of their guides. Routed among the
# spine's trunks, 57 short pieces of them changed M6 tracks through M4 and M5, off the grade's clock
# layers.
set first {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_only 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_only 0
        break
      }
    }
  }
  if {$loads > 0 && $tree_only} {
    lappend first [$net getName]
  }
}
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -first_nets $first]
puts "clock first: [llength $first] tree nets routed first"
