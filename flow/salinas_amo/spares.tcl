# Top spare cells

# Find the spine, the standard-cell band between the two rows of banks
namespace eval spares {
  variable spine_block [ord::get_db_block]
  variable spine_dbu [$spine_block getDbUnitsPerMicron]
  variable spine_core [$spine_block getCoreArea]
  variable spine_middle [expr {([$spine_core yMin] + [$spine_core yMax]) / 2}]
  variable spine_south [$spine_core yMin]
  variable spine_north [$spine_core yMax]
  foreach inst [$spine_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $spine_middle} {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    }
  }
}

# Grid clusters 25 um apart along the spine, in three mixes taken in turn, with a scan flop in every
# fourth, and denser clusters at the page table, the crossbars and the replay arbiter
namespace eval spares {
  variable pitch 25.0
  variable grid_area [list [expr {[$spine_core xMin] / double($spine_dbu)}] [expr {$spine_south / double($spine_dbu)}] \
    [expr {[$spine_core xMax] / double($spine_dbu)}] [expr {$spine_north / double($spine_dbu)}]]
  variable mixes {
    {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R}
    {INVx3_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
    {INVx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R HB4xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
  }
  variable flop SDFHx1_ASAP7_75t_R
  variable flop_every 4
  variable low_cell TIELOx1_ASAP7_75t_R
  variable low_fanout 24
  variable focus_mix {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  }
  variable focus_groups {
    {page_table 2 {} {^u_page_table\.}}
    {request_crossbar 1 {} {^u_req_xbar\.}}
    {return_crossbar 1 {} {^u_ret_xbar\.}}
    {replay_arbiter 1 {} {^u_replay_arb\.}}
  }
}

source [file join [file dirname [info script]] .. common spares.tcl]
