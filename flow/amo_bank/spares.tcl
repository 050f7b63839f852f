# Bank spare cells

# Grid clusters 16 um apart, in two mixes taken in turn, with a scan flop in every third
namespace eval spares {
  variable pitch 16.0
  variable mixes {
    {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
     AOI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
    {INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
     HB4xp67_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
  }
  variable flop SDFHx1_ASAP7_75t_R
  variable flop_every 3
  variable low_cell TIELOx1_ASAP7_75t_R
  variable low_fanout 24

  # Six clusters of low-threshold gates beside the ordering table's allocation cone. An ECO of the
  # pick and full takes about 14 NOR2 and 14 inverters there, and these hold 24 of each.
  variable focus_mix {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  }
  variable focus_groups {
    {allocation 6 {^(free|full|found|advance|u_order_table\.(entry_free|free_pick))(\\?\[[0-9]+\\?\])?$} {u_key_gate}}
  }
}

source [file join [file dirname [info script]] .. common spares.tcl]
