# Spare cell clusters

# A level's file sets, in the namespace spares:
#   pitch          distance between cluster centres on the grid, um
#   mixes          lists of masters, one per kind of grid cluster, taken in turn
#   flop           scan flop master, and flop_every, one flop in so many grid clusters
#   grid_area      optional part of the core for the grid, {left bottom right top} in um
#   focus_mix      masters of a cluster beside the logic that a patch is likely to touch
#   focus_groups   {name count nets cells} for each such logic: its number of clusters, and
#                  regexps of the nets whose pins and of the instances that mark it ("" for none)
#   low_cell       tie cell that holds the spares' inputs, and low_fanout, its most loads
# Every spare is named spare_*, so that the chain and clock checks pass over it.
namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable count 0
  variable clusters 0
  variable area 0.0
  variable ties {}
}

proc spares::um {value} {
  variable dbu
  expr {$value / double($dbu)}
}

proc spares::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "spares: no master $name"
  }
  return $master
}

# Whether a cluster of about 3 um by 2 rows fits at a point, clear of macros and their halos
proc spares::fits {x y} {
  variable block
  set core [$block getCoreArea]
  if {$x < [um [$core xMin]] + 3 || $x > [um [$core xMax]] - 3 || $y < [um [$core yMin]] + 1 || $y > [um [$core yMax]] - 1} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [um [$box xMin]] - 5 && $x < [um [$box xMax]] + 5 && $y > [um [$box yMin]] - 3 && $y < [um [$box yMax]] + 3} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
      return 0
    }
  }
  return 1
}

# Tie net of the cluster, with a new tie cell once the last one has its loads
proc spares::low_net {prefix x y} {
  variable block
  variable ties
  variable low_cell
  variable low_fanout
  if {[llength $ties] && [lindex $ties end 1] < $low_fanout} {
    lset ties end 1 [expr {[lindex $ties end 1] + 1}]
    return [lindex $ties end 0]
  }
  set index [llength $ties]
  set tie [odb::dbInst_create $block [master $low_cell] ${prefix}_tie$index]
  $tie setLocation [expr {round($x * $::spares::dbu)}] [expr {round($y * $::spares::dbu)}]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_low$index]
  [$tie findITerm L] connect $net
  lappend ties [list $net 1]
  return $net
}

# Place one cluster of masters about a point, inputs tied low
proc spares::cluster {x y masters kind} {
  variable block
  variable count
  variable clusters
  variable area
  variable ties
  variable flop
  set prefix [format "spare_%s%02d" $kind $clusters]
  incr clusters
  set ties {}
  set step 0
  foreach name $masters {
    set master [master $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$step]
    set dx [expr {($step % 4) * 0.8 - 1.2}]
    set dy [expr {($step / 4) * 0.27}]
    $inst setLocation [expr {round(($x + $dx) * $::spares::dbu)}] [expr {round(($y + $dy) * $::spares::dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [low_net $prefix $x $y]
      }
    }
    # Leave flops free for the tree builder, which stops on a flop under dont_touch
    if {$name ne $flop} {
      $inst setDoNotTouch 1
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
    incr step
  }

  # Hold the tie cells and their nets once every input is on them
  foreach tie $ties {
    set net [lindex $tie 0]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# Grid clusters over the standard-cell area, or the part of it that the level names
set spares::core [$spares::block getCoreArea]
if {![info exists spares::grid_area]} {
  set spares::grid_area [list [spares::um [$spares::core xMin]] [spares::um [$spares::core yMin]] \
    [spares::um [$spares::core xMax]] [spares::um [$spares::core yMax]]]
}
lassign $spares::grid_area spares::left spares::bottom spares::right spares::top
set spares::grid 0
set spares::columns [expr {max(1, int(floor(($spares::right - $spares::left) / $spares::pitch)))}]
set spares::rows [expr {max(1, int(floor(($spares::top - $spares::bottom) / $spares::pitch)))}]
set spares::x0 [expr {$spares::left + ($spares::right - $spares::left - ($spares::columns - 1) * $spares::pitch) / 2}]
set spares::y0 [expr {$spares::bottom + ($spares::top - $spares::bottom - ($spares::rows - 1) * $spares::pitch) / 2}]
for {set row 0} {$row < $spares::rows} {incr row} {
  for {set column 0} {$column < $spares::columns} {incr column} {
    set x [expr {$spares::x0 + $column * $spares::pitch}]
    set y [expr {$spares::y0 + $row * $spares::pitch}]
    if {![spares::fits $x $y]} {
      continue
    }
    set masters [lindex $spares::mixes [expr {$spares::grid % [llength $spares::mixes]}]]
    if {$spares::grid % $spares::flop_every == 0} {
      lappend masters $spares::flop
    }
    spares::cluster $x $y $masters g
    incr spares::grid
  }
}

# Find the logic that a patch is likely to touch, by bins of the grid's pitch
proc spares::mark {bins inst} {
  variable pitch
  upvar $bins counts
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    return 0
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
  if {![dict exists $counts $key]} {
    dict set counts $key {0 0.0 0.0}
  }
  lassign [dict get $counts $key] cells sum_x sum_y
  dict set counts $key [list [expr {$cells + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  return 1
}

# Put each group's focus clusters at the centroids of its busiest bins
set spares::focus 0
foreach group $spares::focus_groups {
  lassign $group spares::group_name spares::group_count spares::group_nets spares::group_cells
  set spares::bins [dict create]
  set spares::marked 0
  if {$spares::group_nets ne ""} {
    foreach net [$spares::block getNets] {
      if {[regexp $spares::group_nets [$net getName]]} {
        foreach iterm [$net getITerms] {
          incr spares::marked [spares::mark spares::bins [$iterm getInst]]
        }
      }
    }
  }
  if {$spares::group_cells ne ""} {
    foreach inst [$spares::block getInsts] {
      if {[regexp $spares::group_cells [$inst getName]]} {
        incr spares::marked [spares::mark spares::bins $inst]
      }
    }
  }
  if {$spares::marked == 0} {
    utl::error FLW 912 "spares: nothing marks the logic of $spares::group_name"
  }
  set spares::ranked [lsort -integer -decreasing -index 1 [lmap {key value} $spares::bins {list $key {*}$value}]]
  set spares::placed 0
  foreach entry $spares::ranked {
    if {$spares::placed >= $spares::group_count} {
      break
    }
    lassign $entry key cells sum_x sum_y
    set x [expr {$sum_x / $cells}]
    set y [expr {$sum_y / $cells}]
    if {![spares::fits $x $y]} {
      continue
    }
    puts "spares: $spares::group_name cluster at [format {%.1f %.1f} $x $y] um beside $cells of its pins and cells"
    spares::cluster $x $y $spares::focus_mix f
    incr spares::placed
    incr spares::focus
  }
}

puts "spares: $spares::count spare cells in $spares::grid grid and $spares::focus focus clusters, [format %.1f $spares::area] um2"

# Join the spares to the supplies
global_connect
