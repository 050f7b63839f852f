# Park store placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 3} {
  utl::error FLW 903 "macros: expected 3 memories, found [llength $memories]"
}
set width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]

# Stand the memories on the south edge, pins towards the logic: the west
# one mirrored so that its pins face east, the others facing west
set middle [expr {$core_left + round((($core_right - $core_left - $width) / 2) / $site_width) * $site_width}]
set east [expr {$core_left + floor(($core_right - $core_left - $width) / $site_width) * $site_width}]
set places [list [list $core_left MY] [list $middle R0] [list $east R0]]

# Lift them 18 nm off the core edge, because their M4 pins then sit on M4 tracks
set bottom [expr {ceil($core_bottom / 0.048) * 0.048}]

# Step a memory that faces west until an M5 track lies just west of its pin edge, within half a via.
# A track on the pins themselves takes the router's vias, whose M4 enclosures then reach into the
# end-of-line keep-out of the memory's M4 supply bars.
set m5_tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
proc track_before_edge {tracks dbu x} {
  set edge [expr {round($x * $dbu)}]
  foreach track $tracks {
    if {$track <= $edge && $track >= $edge - 12 * $dbu / 1000} {
      return 1
    }
  }
  return 0
}

foreach inst $memories place $places {
  lassign $place x orientation
  if {$orientation eq "R0"} {
    while {![track_before_edge $m5_tracks $dbu $x]} {
      set x [expr {$x - $site_width}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [format {%.3f %.3f} $x $bottom] $orientation"
}

# Keep M5 off a strip just inside each memory's pin edge
# A via onto M4 there puts its M4 enclosure into the end-of-line keep-out of the memory's M4 supply
# bars, 48 nm inside the edge. The router saw it as clean, and sign-off's rule check did not, so the
# router must reach each pin from the M5 track just outside the edge or along M4.
set m5 [[$block getTech] findLayer M5]
set inside [expr {round(0.024 * $dbu)}]
set depth [expr {round(0.300 * $dbu)}]
foreach inst $memories {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] - $depth}]
    set right [expr {[$box xMax] - $inside}]
  } else {
    set left [expr {[$box xMin] + $inside}]
    set right [expr {[$box xMin] + $depth}]
  }
  odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
  puts "macros: M5 kept off [format {%.3f to %.3f} [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]] um over [$inst getName]'s pins"
}
