# Port repeaters in the channels

# A north or south port stands a bank's height, about 85 um, from the spine. Each such port gets a
# buffer in the channel's rows beside its pin and repeaters down the channel to the spine, so that no
# stage drives more than half the channel. Clock ports are left to the tree builder, which buffers
# them down the same rows.
namespace eval channels {
  variable cell BUFx6f_ASAP7_75t_R
  variable segment 45.0
  variable clocks {clk reg_clk}
  variable added {}
  variable nets {}
}

# Put a repeater at (x, y) between two nets, inside the rows of the channel that spans left to right
proc channels::add {master name x y left right input output} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set inst [spine::add $master $name $x $y $input $output]
  lappend channels::added $inst
  return $inst
}

# Loads of a net other than its ports, and its driving pin
proc channels::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc channels::driving_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc channels::is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

# Find the channels and the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set south_top 0
set north_bottom [$die yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  dict set columns [$box xMin] [$box xMax]
}
set lefts [lsort -integer [dict keys $columns]]
# Rows of each channel: the stretch that the rows between two bank columns cover
set channel_rows {}
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
  set from ""
  set to ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [dict get $columns $left] && [$box xMax] <= $right} {
      set from [expr {$from eq "" ? [$box xMin] : min($from, [$box xMin])}]
      set to [expr {$to eq "" ? [$box xMax] : max($to, [$box xMax])}]
    }
  }
  if {$from eq ""} {
    utl::error FLW 942 "channels: no rows between the banks at x [format %.3f [expr {[dict get $columns $left] / double($dbu)}]] um"
  }
  lappend channel_rows [list [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] \
    [expr {[dict get $columns $left] / double($dbu)}] [expr {$right / double($dbu)}]]
}
set spine_bottom [expr {$south_top / double($dbu)}]
set spine_top [expr {$north_bottom / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Stage heights: the first row at the die edge, then evenly to the last row before the spine
proc channels::stages {first last} {
  set count [expr {int(ceil(abs($first - $last) / $channels::segment))}]
  set ys {}
  for {set step 0} {$step <= $count} {incr step} {
    lappend ys [expr {$first + ($last - $first) * $step / $count}]
  }
  return $ys
}

set master [[ord::get_db] findMaster $channels::cell]
set ports 0
set removed 0
set unread 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $channels::clocks} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    continue
  }
  set channel {}
  foreach rows $channel_rows {
    if {$x > [lindex $rows 2] && $x < [lindex $rows 3]} {
      set channel $rows
    }
  }
  if {$channel eq {}} {
    utl::error FLW 940 "channels: port $name at x [format %.3f $x] um is over no channel"
  }
  lassign $channel left right
  set net [$bterm getNet]
  if {$edge eq "north"} {
    set ys [channels::stages [expr {$core_top - $row_height}] $spine_top]
  } else {
    set ys [channels::stages $core_bottom [expr {$spine_bottom - $row_height}]]
  }
  set tag [regsub -all {[^A-Za-z0-9]+} $name _]

  if {[$bterm getIoType] eq "INPUT"} {
    # Input: pin, stage at the pin, stages down the channel, then the loads. A port buffer of
    # placement is taken out, and its output net becomes the chain's last net.
    set loads [channels::loads $net]
    set end ""
    if {[llength $loads] == 1 && [channels::is_buffer [[lindex $loads 0] getInst]]} {
      set buffer [[lindex $loads 0] getInst]
      set end [spine::output_net $buffer]
      odb::dbInst_destroy $buffer
      incr removed
      if {$end eq "NULL" || [llength [channels::loads $end]] == 0} {
        if {$end ne "NULL"} {
          odb::dbNet_destroy $end
        }
        incr unread
        continue
      }
    } elseif {[llength $loads] == 0} {
      incr unread
      continue
    } else {
      set end [odb::dbNet_create $block "${tag}_channel_end"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $end
      }
    }
    set previous $net
    set index 0
    foreach y $ys {
      if {$index == [llength $ys] - 1} {
        set next $end
      } else {
        set next [odb::dbNet_create $block "${tag}_channel_$index"]
        lappend channels::nets $next
      }
      channels::add $master "${tag}_channel_$index" $x $y $left $right $previous $next
      set previous $next
      incr index
    }
  } else {
    # Output: the driver, stages up the channel, and the stage at the pin. A port buffer of
    # placement is taken out, and its input net becomes the chain's first net.
    set driver [channels::driving_pin $net]
    if {$driver eq "NULL"} {
      utl::error FLW 941 "channels: output $name has no driver"
    }
    set inst [$driver getInst]
    if {[channels::is_buffer $inst] && [llength [channels::loads $net]] == 0} {
      set start [[spine::input_term $inst] getNet]
      odb::dbInst_destroy $inst
      incr removed
    } else {
      set start [odb::dbNet_create $block "${tag}_channel_start"]
      $driver disconnect
      $driver connect $start
      foreach iterm [channels::loads $net] {
        $iterm disconnect
        $iterm connect $start
      }
    }
    set previous $start
    set index 0
    foreach y [lreverse $ys] {
      if {$index == [llength $ys] - 1} {
        set next $net
      } else {
        set next [odb::dbNet_create $block "${tag}_channel_$index"]
        lappend channels::nets $next
      }
      channels::add $master "${tag}_channel_$index" $x $y $left $right $previous $next
      set previous $next
      incr index
    }
  }
  incr ports
}

# Keep the repeaters from later repairs, and join them to the supplies
foreach inst $channels::added {
  $inst setDoNotTouch 1
}
foreach net $channels::nets {
  $net setDoNotTouch 1
}
global_connect
puts "channels: $ports ports with [llength $channels::added] repeaters in the channels, $removed port buffers of placement taken out,\
$unread unread inputs left without"
