# Spare cell report

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(TYP_LIB_FILES) {
  read_liberty $library
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

# Count the spares by master, apart from the tie cells that hold their inputs
set kinds [dict create]
set spare_area 0.0
set tie_area 0.0
set cell_area 0.0
set cells 0
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
    }
    continue
  }
  regexp {^spare_([gf][0-9]+)_} $name -> cluster
  dict incr clusters $cluster
  if {[regexp {_tie[0-9]+$} $name]} {
    set tie_area [expr {$tie_area + $area}]
    dict incr kinds "tie holding inputs"
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  regsub {_ASAP7_75t_.*$} [$master getName] {} kind
  dict incr kinds $kind
}
set spares [expr {[llength [get_cells -quiet spare_*]] - [dict get $kinds "tie holding inputs"]}]

# Leakage at the typical corner, of the spares with their tie cells and of the whole level
proc leakage {cells} {
  set total 0.0
  utl::redirectStringBegin
  report_power -instances $cells -digits 9
  set lines [split [utl::redirectStringEnd] "\n"]
  foreach line $lines {
    if {[regexp {^\s*[-+0-9.eE]+\s+[-+0-9.eE]+\s+([-+0-9.eE]+)\s+[-+0-9.eE]+\s+(\S+)} $line -> leak name]} {
      set total [expr {$total + $leak}]
    }
  }
  if {$total <= 0.0} {
    utl::error FLW 913 "spares: no leakage read from the power report"
  }
  return $total
}
set leakage_spares [leakage [get_cells spare_*]]
set leakage_all [leakage [get_cells *]]

puts "spares: [$block getName], $spares spare cells in [dict size $clusters] clusters, and [dict get $kinds {tie holding inputs}] tie cells holding their inputs"
set synthesized [lindex [regexp -inline -line {^cells\s+(\d+)} [read [open $::env(SPARE_SYNTH_COUNTS)]]] 1]
puts "spares: [format %.2f [expr {100.0 * $spares / $synthesized}]]% of the $synthesized synthesized cells, [format %.2f [expr {100.0 * $spares / $cells}]]% of the $cells placed"
dict for {kind count} $kinds {
  puts [format "spares:   %-20s %4d" $kind $count]
}
puts [format "spares: area %.1f um2 with the tie cells, %.2f%% of the core" [expr {$spare_area + $tie_area}] [expr {100.0 * ($spare_area + $tie_area) / $core_area}]]
puts [format "spares: leakage at the typical corner %.3g of %.3g for the level, %.2f%%" $leakage_spares $leakage_all [expr {100.0 * $leakage_spares / $leakage_all}]]
puts [format "spares: utilization %.1f%% with them, %.1f%% without" [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area - $tie_area) / $core_area}]]
