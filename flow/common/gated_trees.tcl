# Trees behind the clock gates

# Build each gate's branch first, on its own. The main tree then counts the time behind a gate and
# puts the gate late, close to its registers. Built in one pass, the gates stood near the root with
# their branches padded to the registers' arrival, about 190 ps before their last register.
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
puts "gated trees: [llength $gated] clock gate outputs"
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets $gated {*}$::env(CTS_GATED_ARGS)
}
