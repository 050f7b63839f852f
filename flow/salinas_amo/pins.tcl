# Top pins

source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]

# Spine and channels from the placed banks
set south_top 0
set north_bottom [$die yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amo_bank"} {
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
set spine_bottom [pins::microns $south_top]
set spine_top [pins::microns $north_bottom]

# Free M7 tracks over a channel: the first free track of each group of three, as the pin placer
# snaps to it, less those of the supply straps, spread evenly over the stretch
proc channel_tracks {from to count} {
  set xs {}
  set k [expr {int(ceil(($from - 0.080) / 0.192))}]
  while {0.080 + 0.192 * $k <= $to} {
    set x [expr {0.080 + 0.192 * $k}]
    set phase [expr {fmod($x - $::env(M7_STRAP_START) + 10 * $::env(M7_STRAP_PITCH), $::env(M7_STRAP_PITCH))}]
    if {$phase > 0.1} {
      lappend xs $x
    }
    incr k
  }
  if {[llength $xs] < $count} {
    utl::error FLW 923 "pins: [llength $xs] free M7 tracks from [format %.3f $from] to [format %.3f $to] um, $count wanted"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count > 1 ? round(double($i) * ([llength $xs] - 1) / ($count - 1)) : [llength $xs] / 2}]
    lappend picked [lindex $xs $index]
  }
  return $picked
}

# Slice ports on the west edge and the L2 data path on the east edge, within the spine on M4 and M6
set margin 2.0
set slice [pins::ordered {
  req0_valid req0_ready req0_data req1_valid req1_ready req1_data
  rsp0_valid rsp0_ready rsp0_data rsp1_valid rsp1_ready rsp1_data
}]
pins::spread $slice west [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}] {M4 M6}
set l2 [pins::ordered {l2_req_valid l2_req_ready l2_req_data l2_rsp_valid l2_rsp_ready l2_rsp_data}]
pins::spread $l2 east [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}] {M4 M6}

# North and south ports stand over the three channels on M7, so that each can have its buffer in the
# channel's rows beside it. A pin keeps 0.3 um off either bank.
set channels {}
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
  lappend channels [list [expr {[pins::microns [dict get $columns $left]] + 0.3}] [expr {[pins::microns $right] - 0.3}]]
}
proc over_channel {ports edge channel} {
  lassign $channel from to
  set xs [channel_tracks $from $to [llength $ports]]
  pins::at $ports $edge $xs M7

  # Stop if the pin placer moved a pin off its track, where it may meet a strap or leave the channel
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $ports x $xs {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) > 0.001} {
      utl::error FLW 924 "pins: $name placed off its track at x [format %.3f $x] um"
    }
  }
}

# MMU notice over the west and middle channels, with clk at the middle of the middle channel
set mmu [pins::ordered {mmu_valid mmu_notice}]
over_channel [lrange $mmu 0 32] north [lindex $channels 0]
over_channel [concat [lrange $mmu 33 48] clk [lrange $mmu 49 end]] north [lindex $channels 1]

# Register address and write data west, its handshake, read data, reg_clk and the resets in the
# middle, test ports east
set south_west [pins::ordered {csr_addr csr_wdata}]
set south_middle [pins::ordered {csr_req csr_write csr_ack csr_rdata reg_rst_n}]
set south_middle [concat [lrange $south_middle 0 17] reg_clk [lrange $south_middle 18 end] rst_n]
set south_east [pins::ordered {scan_en test_mode scan_in scan_out}]
over_channel $south_west south [lindex $channels 0]
over_channel $south_middle south [lindex $channels 1]
over_channel $south_east south [lindex $channels 2]

set missing [pins::left_out [concat $slice $l2 $mmu clk $south_west $south_middle $south_east]]
if {$missing ne {}} {
  utl::error FLW 922 "pins: ports outside the interface lists: [lrange $missing 0 9]"
}
