# Bank: hold the nets that the metal-only ECO taps
#
# Synthesis keeps these nets by name (see the specification, section "Spare cells"). Timing repair
# in the layout may still rebuffer a net or replace its driver, which renames the net or splits
# its loads; dont_touch on the net stops that while the driver may still be resized. advance is
# left out, since repair must be free to buffer its loads; the ECO reads advance's logic only
# through the nets held here.

namespace eval keep_nets {
  variable patterns {
    {^free\\?\[[0-9]+\\?\]$}
    {^found$}
    {^full$}
    {^u_order_table\.entry_free\\?\[[0-9]+\\?\]$}
    {^u_order_table\.free_pick\\?\[[0-9]+\\?\]$}
  }
  # odb keeps the netlist's bus brackets escaped, as free\[3\]
  variable held 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        $net setDoNotTouch 1
        incr held
        break
      }
    }
  }
  # free, entry_free and free_pick have one bit an entry; with found and full that is 3 * 14 + 2
  if {$held != 44} {
    utl::error FLW 930 "keep_nets: held $held nets, expected 44 (3 a table entry, found, full)"
  }
  puts "keep_nets: dont_touch on $held nets"
}
