# Bank pins

source [file join [file dirname [info script]] .. common pins.tcl]

# Order the interfaces along the north edge, west to east
set ports [pins::ordered {
  ret_valid ret_data ret_ready
  credit park_max park_max_clear
  in0_valid in0_data
  in1_valid in1_data
  resolved drain
  clk rst_n scan_en scan_in scan_out
  l2_rsp_valid l2_rsp_data
  l2_req_valid l2_req_data l2_req_ready
}]
set missing [pins::left_out $ports]
if {$missing ne {}} {
  utl::error FLW 902 "pins: ports outside the interface list: [lrange $missing 0 9]"
}

# Spread them over the edge, 2 um in from the corners, alternating M3 and M5
set die [[ord::get_db_block] getDieArea]
pins::spread $ports north [expr {[pins::microns [$die xMin]] + 2.0}] [expr {[pins::microns [$die xMax]] - 2.0}] {M3 M5}

# Hold the ECO's tap nets before the floorplan's buffer removal and every later repair
source [file join [file dirname [info script]] keep_nets.tcl]
