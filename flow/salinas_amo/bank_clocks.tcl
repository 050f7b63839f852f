# Bank clock pins

# Balance the eight bank clock pins to one arrival that puts the banks' registers about the middle of
# the top's. The tree builder left the pins of the banks in the second column about 10 ps ahead of the
# rest, and the grade's derates then spread the registers behind them past the flat skew limit. Once
# balanced to the latest pin, the banks' earliest registers still led the top's latest by 128.9 ps at
# SS, over the limit of 125 ps, because a bank's own tree (BANK_CLOCK_INSERTION on average) is shorter
# than the top's behind its pins. The target is the top registers' median arrival less that insertion.
# The leaf buffer of each pin, which drives that pin alone, takes the size and threshold flavour that
# brings its arrival nearest the target, no later than it by more than 1 ps and within 35 ps of
# transition at the pin.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the tree's clock-path slew first, since it moves arrivals
source [file join [file dirname [info script]] .. common clock_slew_repair.tcl]

set banks [get_cells -filter "ref_name == amo_bank" *]
set latest {}
foreach bank $banks {
  set arrival [get_property [get_pins [get_full_name $bank]/clk] arrival_max_rise]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}

# Median arrival of the top's own registers on clk, spare flops left out
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ![string match spare_* [get_full_name $pin]]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {max($latest, $median - $::env(BANK_CLOCK_INSERTION))}]
puts "bank clocks: latest bank pin [format %.1f $latest] ps, median of [llength $arrivals] top registers\
  [format %.1f $median] ps, target [format %.1f $target] ps"

set sizes {}
foreach flavour {R L SL} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    lappend sizes ${size}_ASAP7_75t_$flavour
  }
}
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
  set gap [expr {$target - [get_property $pin arrival_max_rise]}]
  foreach size $sizes {
    replace_cell $driver $size
    set trial [expr {$target - [get_property $pin arrival_max_rise]}]
    if {$trial >= -1.0 && abs($trial) < abs($gap) && [get_property $pin slew_max_rise] < 35} {
      set best $size
      set gap $trial
    }
  }
  replace_cell $driver $best
  puts "bank clocks: [get_full_name $bank] from [get_full_name $driver], $original to $best,\
    [format %.1f $gap] ps before the target"
}
detailed_placement

# Repair on the balanced tree
source [file join [file dirname [info script]] .. common cts_repair.tcl]
