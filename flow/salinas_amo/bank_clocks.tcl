# Bank clock pins

# Balance the eight bank clock pins to the latest of them. The tree builder left the pins of the
# banks in the second column about 10 ps ahead of the rest, and the grade's derates then spread the
# registers behind them past the flat skew limit. The leaf buffer of each early pin, which drives
# that pin alone, takes the size that brings its arrival nearest the latest pin, no later than it by
# more than 1 ps and within 35 ps of transition at the pin.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set banks [get_cells -filter "ref_name == amo_bank" *]
set latest {}
foreach bank $banks {
  set arrival [get_property [get_pins [get_full_name $bank]/clk] arrival_max_rise]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach bank $banks {
  set pin [get_pins [get_full_name $bank]/clk]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 ||
      ![string match BUF* [get_property $driver ref_name]]} {
    puts "bank clocks: [get_full_name $bank] has no leaf buffer of its own, left as built"
    continue
  }
  set original [get_property $driver ref_name]
  set best $original
  set gap [expr {$latest - [get_property $pin arrival_max_rise]}]
  foreach size $sizes {
    replace_cell $driver ${size}_ASAP7_75t_R
    set trial [expr {$latest - [get_property $pin arrival_max_rise]}]
    if {$trial >= -1.0 && abs($trial) < abs($gap) && [get_property $pin slew_max_rise] < 35} {
      set best ${size}_ASAP7_75t_R
      set gap $trial
    }
  }
  replace_cell $driver $best
  puts "bank clocks: [get_full_name $bank] from [get_full_name $driver], $original to $best,\
    [format %.1f $gap] ps before the latest pin"
}
detailed_placement

# Repair on the balanced tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
