# Ordering table patch from spare cells

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_PATCH_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem $::env(ECO_PATCH_TO)
set instances_before [llength [$block getInsts]]
puts "eco patch: $::env(ECO_PATCH_FROM) into $stem"

proc fail {message} {
  utl::error FLW 950 "eco patch: $message"
}

proc kept_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name, which synthesis keeps for this patch"
  }
  return $net
}

proc driver {net} {
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    fail "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    fail "[$inst getName] drives [llength $nets] nets"
  }
  return [lindex $nets 0]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc lib_cell {inst} {
  set name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    fail "no Liberty cell for $name"
  }
  return $cell
}

proc is_chain {inst} {
  set cell [lib_cell $inst]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc is_inverter {inst} {
  get_property [lib_cell $inst] is_inverter
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  expr {![get_property [lib_cell $inst] is_sequential]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# Bus bit, escaped as the database stores it
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

# Read the kept nets
set entries 0
foreach net [$block getNets] {
  if {[regexp {^free\\?\[([0-9]+)\\?\]$} [$net getName] -> index]} {
    set entries [expr {max($entries, $index + 1)}]
  }
}
set missing {}
for {set e 0} {$e < $entries} {incr e} {
  foreach {name family} {entry_free u_order_table.entry_free free free free_pick u_order_table.free_pick} {
    set net [$block findNet "$family\[$e\]"]
    if {$net eq "NULL"} {
      lappend missing "$family\[$e\]"
    } elseif {[driver $net] eq "NULL"} {
      fail "[$net getName] is driven by a port"
    }
    set ${name}($e) $net
  }
}
if {$entries < 2 || [llength $missing]} {
  fail "$entries entries, and these kept nets are gone from the database: $missing"
}
set full [kept_net full]
puts "eco patch: $entries entries, kept nets found"

# Trace the cones of the pick and full back to entry_free
# Bit 0 of the pick is left out, because it equals entry 0's takeable bit and gets that driver.
set roots [list $full]
for {set e 1} {$e < $entries} {incr e} {
  lappend roots $free_pick($e)
}
set entry_of [dict create]
for {set e 0} {$e < $entries} {incr e} {
  dict set entry_of [$entry_free($e) getId] $e
}
set cone [dict create]
set stack $roots
while {[llength $stack]} {
  set stack [lassign $stack net]
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    fail "the cone of the pick and full reaches the port [$net getName]"
  }
  set inst [$iterm getInst]
  if {[dict exists $cone [$inst getName]]} {
    continue
  }
  if {![is_combinational $inst]} {
    fail "the cone of the pick and full reaches [$inst getName] ([[$inst getMaster] getName]) by [$net getName]"
  }
  if {[string match spare_* [$inst getName]]} {
    fail "the cone of the pick and full holds the spare [$inst getName]: already patched?"
  }
  dict set cone [$inst getName] $inst
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $entry_of [[$input getNet] getId]]} {
      lappend stack [$input getNet]
    }
  }
}
puts "eco patch: [dict size $cone] gates in the cones of free_pick\[1:[expr {$entries - 1}]\] and full"

# Refuse shared gates
# Only the buffers and inverters of entry_free may also feed other logic, and the cut below leaves
# them on their old nets.
set root_ids [lmap net $roots { $net getId }]
dict for {name inst} $cone {
  set net [output_net $inst]
  if {[$net getId] in $root_ids || [is_chain $inst]} {
    continue
  }
  foreach iterm [loads $net] {
    if {![dict exists $cone [[$iterm getInst] getName]]} {
      fail "$name in the cone also drives [pin_name $iterm], and would need a spare copy"
    }
  }
}

# Find the cone's pins on entry_free
# A pin is cut where only the cone reads beyond it, so that the key compare keeps entry_free and
# its buffers.
proc cone_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![dict exists $::cone [$inst getName]]} {
      return 0
    }
    if {[is_chain $inst] && ![cone_only [output_net $inst]]} {
      return 0
    }
  }
  return 1
}

proc cut_pins {net inverted} {
  set pins {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![dict exists $::cone [$inst getName]]} {
      continue
    }
    if {[is_chain $inst] && ![cone_only [output_net $inst]]} {
      lappend pins {*}[cut_pins [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
    } else {
      lappend pins [list $iterm [expr {$inverted ? "low" : "high"}]]
    }
  }
  return $pins
}
set cut_count 0
for {set e 0} {$e < $entries} {incr e} {
  set cuts($e) [cut_pins $entry_free($e) 0]
  incr cut_count [llength $cuts($e)]
}
puts "eco patch: $cut_count cone pins read entry_free"

# Collect the free spares
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    lappend spares $inst
  }
}
puts "eco patch: [llength $spares] free spare cells"

# Spares near the cone: within 20 um of a cone gate or of a driver of entry_free or free. The
# specification sizes the clusters so that this patch takes at most half of them.
set near_radius [expr {20.0 * $dbu * 2}]
set cone_centres {}
dict for {name inst} $cone {
  lappend cone_centres [centre $inst]
}
for {set e 0} {$e < $entries} {incr e} {
  lappend cone_centres [centre [[driver $entry_free($e)] getInst]] [centre [[driver $free($e)] getInst]]
}
set near_cone {}
foreach inst $spares {
  lassign [centre $inst] sx sy
  foreach point $cone_centres {
    lassign $point cx cy
    if {hypot($sx - $cx, $sy - $cy) <= $near_radius} {
      lappend near_cone $inst
      break
    }
  }
}
puts "eco patch: [llength $near_cone] spare cells within 20 um of the cone"

# Take the free spare matching pattern nearest the centre of insts
proc nearest_spare {pattern insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / double([llength $insts])}]
    set y [expr {$y + $cy / double([llength $insts])}]
  }
  set best ""
  foreach inst $::spares {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare matches $pattern"
  }
  set index [lsearch -exact $::spares $best]
  set ::spares [lreplace $::spares $index $index]
  return [list $best [expr {$best_distance / 2.0 / $::dbu}]]
}

# Reconnect pins
# odb refuses to connect or disconnect a pin of a dont_touch instance or net, so the hold on spares,
# tie nets and the base's kept nets is lifted for the move and then put back.
set changed [dict create]
proc note_changed {net} {
  dict set ::changed [$net getName] $net
}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    note_changed $old
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    note_changed $net
  }
  $inst setDoNotTouch $held
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already: already patched?"
  }
  return [odb::dbNet_create $::block $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Sort each entry's cut pins by level
for {set e 0} {$e < $entries} {incr e} {
  set highs($e) {}
  set lows($e) {}
  foreach cut $cuts($e) {
    lassign $cut iterm level
    lappend [expr {$level eq "high" ? "highs" : "lows"}]($e) $iterm
  }
  if {$e > 0 && ![llength $cuts($e)]} {
    fail "no pin of the cone reads entry_free\[$e\]"
  }
}

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if {$lib_pin eq ""} {
    fail "no Liberty pin for [pin_name $iterm]"
  }
  return [get_property $lib_pin capacitance]
}

proc distance_um {inst x y} {
  lassign [centre $inst] cx cy
  expr {(abs($cx - $x) + abs($cy - $y)) / 2.0 / $::dbu}
}

# Estimate an inverter's transition at the loads from the slow corner's rise table: 11 ps a fF for
# an INVx1, divided by the strength, 1.25 times that at regular threshold, on the pins' capacitance
# plus 0.2 fF a um of the distance to the loads' centre and of their spread. On eco-1's routed
# nets this read the transition within 12 ps, and high where it missed.
proc transition_estimate {inst load} {
  lassign $load capacitance x y spread
  set name [[$inst getMaster] getName]
  if {![regexp {x([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> strength threshold]} {
    fail "no strength in $name"
  }
  set slope [expr {11.1 / $strength * ($threshold eq "R" ? 1.25 : 1.0)}]
  expr {6.0 + $slope * ($capacitance + 0.2 * ([distance_um $inst $x $y] + $spread))}
}

# Measure a group of pins: capacitance, centre and spread
proc load_of {pins} {
  set capacitance 0.0
  set xs {}
  set ys {}
  foreach iterm $pins {
    set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
    lassign [centre [$iterm getInst]] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2.0 / $::dbu}]
  list $capacitance $x $y $spread
}

# Choose an inverter for a group of pins
# Candidates lie on the way from the entry's free driver to the pins, within a detour of 12 um, since
# the NOR2 that sits by the inverter lengthens free, a net of 13 to 17 loads. The nearest candidate
# whose estimate stays within 55 ps wins, else the one with the lowest estimate.
set transition_target 55.0
set detour_um 12.0
proc choose_inverter {e load} {
  lassign $load capacitance x y
  set source [[driver $::free($e)] getInst]
  set direct [distance_um $source $x $y]
  lassign [centre $source] sx sy
  set best ""
  foreach inst $::spares {
    if {![regexp {^INVx} [[$inst getMaster] getName]]} {
      continue
    }
    set distance [distance_um $inst $x $y]
    if {[distance_um $inst $sx $sy] + $distance - $direct > $::detour_um} {
      continue
    }
    set estimate [transition_estimate $inst $load]
    set within [expr {$estimate <= $::transition_target}]
    if {$best eq "" || ($within && (!$best_within || $distance < $best_distance)) || \
        (!$within && !$best_within && $estimate < $best_estimate)} {
      set best $inst
      set best_distance $distance
      set best_estimate $estimate
      set best_within $within
    }
  }
  if {$best eq ""} {
    fail "no free inverter on the way to entry $e's pins"
  }
  list $best $best_distance $best_estimate $best_within
}

proc take_spare {inst} {
  set index [lsearch -exact $::spares $inst]
  set ::spares [lreplace $::spares $index $index]
}

# Split pins in two halves along their longer extent
proc split_pins {pins} {
  set rows {}
  foreach iterm $pins {
    lappend rows [list $iterm {*}[centre [$iterm getInst]]]
  }
  set xs [lmap row $rows { lindex $row 1 }]
  set ys [lmap row $rows { lindex $row 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap row [lsort -real -index $axis $rows] { lindex $row 0 }]
  set half [expr {([llength $sorted] + 1) / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Choose the inverters, lowest entry first
# The lower an entry, the longer its path through the pick's chain of ORs, so lower entries take the
# nearer inverters. Where no inverter on the way keeps an entry's pins within the estimate, the pins
# are split between two inverters. The nearest inverter alone, and the strongest by distance over
# strength, each left an x1 inverter 7 to 16 um from four loads at 70 to 78 ps in sign-off against
# the limit of 70, and one far INVx3 for an entry stretched its free net over 70 ps.
for {set e 0} {$e < $entries} {incr e} {
  set pins $highs($e)
  if {$e == 0} {
    lappend pins {*}[loads $free_pick(0)]
  }
  set groups($e) {}
  if {![llength $pins]} {
    continue
  }
  lassign [choose_inverter $e [load_of $pins]] inverter distance estimate within
  if {$within || $e == 0 || [llength $highs($e)] < 2} {
    take_spare $inverter
    set groups($e) [list [list $highs($e) $inverter $distance $estimate [lindex [load_of $pins] 0]]]
  } else {
    foreach half [split_pins $highs($e)] {
      set load [load_of $half]
      lassign [choose_inverter $e $load] inverter distance estimate within
      take_spare $inverter
      lappend groups($e) [list $half $inverter $distance $estimate [lindex $load 0]]
    }
  }
  foreach group $groups($e) {
    lassign $group half inverter distance estimate capacitance
    puts [format "eco patch: entry %d, %d pins of %.2f fF high on %s (%s) %.1f um away, estimate %.1f ps" $e \
      [llength $half] $capacitance [$inverter getName] [[$inverter getMaster] getName] $distance $estimate]
  }
}

# Build each entry's takeable bit from a NOR2 and its inverters
set record {}
for {set e 0} {$e < $entries} {incr e} {

  # Take the NOR2 nearest its inverters
  set around [lmap group $groups($e) { lindex $group 1 }]
  foreach iterm $lows($e) {
    lappend around [$iterm getInst]
  }
  lassign [nearest_spare {^NOR2x} $around] nor nor_distance
  set low_net [new_net [bit u_order_table.entry_takeable_n $e]]
  reconnect [pin $nor A] $free($e)
  reconnect [pin $nor B] $entry_free($e)
  reconnect [pin $nor Y] $low_net
  foreach iterm $lows($e) {
    reconnect $iterm $low_net
  }
  lappend record [list $e NOR2 $nor $nor_distance "A=[$free($e) getName] B=[$entry_free($e) getName] Y=[$low_net getName]"]

  # Drive the high pins, and free_pick[0] for entry 0
  set copy 0
  foreach group $groups($e) {
    lassign $group half inverter inverter_distance
    if {$e == 0} {
      set high_net $free_pick(0)
      set old [driver $high_net]
      reconnect $old NULL
      puts "eco patch: free_pick\[0\] taken off [pin_name $old]"
    } elseif {$copy == 0} {
      set high_net [new_net [bit u_order_table.entry_takeable $e]]
    } else {
      set high_net [new_net [bit u_order_table.entry_takeable_copy $e]]
    }
    incr copy
    reconnect [pin $inverter A] $low_net
    reconnect [pin $inverter Y] $high_net
    foreach iterm $half {
      reconnect $iterm $high_net
    }
    lappend record [list $e INV $inverter $inverter_distance "A=[$low_net getName] Y=[$high_net getName]"]
  }
  set names [lmap group $groups($e) { [lindex $group 1] getName }]
  puts "eco patch: entry $e on [$nor getName] and [join $names {, }], [llength $highs($e)] pins high and [llength $lows($e)] low"
}

# Check the patched cones
set starts [dict create]
for {set e 0} {$e < $entries} {incr e} {
  dict set starts [bit u_order_table.entry_takeable_n $e] 1
  dict set starts [bit u_order_table.entry_takeable $e] 1
  dict set starts [bit u_order_table.entry_takeable_copy $e] 1
}
dict set starts [$free_pick(0) getName] 1
set seen [dict create]
set stack $roots
while {[llength $stack]} {
  set stack [lassign $stack net]
  if {[dict exists $starts [$net getName]] || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[dict exists $entry_of [$net getId]]} {
    fail "the patched cone still reads [$net getName]"
  }
  set iterm [driver $net]
  if {$iterm eq "NULL" || ![is_combinational [$iterm getInst]]} {
    fail "the patched cone reaches [$net getName] outside the new nets"
  }
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend stack [$input getNet]
    }
  }
}
if {[llength [$block getInsts]] != $instances_before} {
  fail "the instance count changed from $instances_before to [llength [$block getInsts]]"
}
puts "eco patch: patched cones read the takeable nets alone, no instance added"

# Drop the wires of changed nets
set wires 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco patch: [dict size $changed] nets changed, $wires of them had wires"

# Record spares and changed nets
set channel [open ${stem}_spares.txt w]
puts $channel [format "%-8s %-16s %-22s %-6s %-8s %s" cluster spare master entry "from um" connections]
foreach row [lsort -index 0 [lsort -index 2 -dictionary [lmap row $record {
  lassign $row e kind inst distance connections
  regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster
  list $cluster $e [$inst getName] [[$inst getMaster] getName] $distance $connections
}]]] {
  lassign $row cluster e name master distance connections
  puts $channel [format "%-8s %-16s %-22s %-6d %-8.1f %s" $cluster $name $master $e $distance $connections]
}
close $channel
set channel [open ${stem}_nets.txt w]
puts $channel [join [lsort -dictionary [dict keys $changed]] \n]
close $channel
set clusters [dict create]
foreach row $record {
  regexp {^spare_([a-z]+[0-9]+)_} [[lindex $row 2] getName] -> cluster
  dict incr clusters $cluster
}
puts "eco patch: [llength $record] spares used, by cluster: $clusters"
set used_near 0
foreach row $record {
  if {[lindex $row 2] in $near_cone} {
    incr used_near
  }
}
puts "eco patch: $used_near of the [llength $record] spares used lie within 20 um of the cone, of [llength $near_cone] there"
if {2 * [llength $record] > [llength $near_cone]} {
  fail "the patch takes [llength $record] spares, more than half of the [llength $near_cone] within 20 um of its cone"
}

# Write the patched layout
write_db ${stem}.odb
write_def ${stem}.def
write_verilog ${stem}.v
puts "eco patch: wrote ${stem}.odb, .def and .v"
