# LAYOUT PICTURE
# The supply straps cover the whole strip, so they are left out of the picture.
read_db $::env(IMAGE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
