# Picture of a placed or routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and the supply straps, without rails, signal wires or the markers of the supply pins.
# The picture is drawn inside gui::show, because save_image in a session started with the window fails.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000}]
set ::picture_resolution [expr {$width / double($pixels)}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible [info exists ::env(PICTURE_WIRES)]
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  if {[info exists ::env(PICTURE_MARK)]} {
    select -type Inst -name $::env(PICTURE_MARK) -highlight 0
  }
  save_image -resolution $::picture_resolution $::env(PICTURE)
} false
puts "picture: $::env(PICTURE)"
