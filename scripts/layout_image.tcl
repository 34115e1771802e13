# LAYOUT PICTURE
# The supply straps cover the whole strip, so they are left out of the picture, and so are the signal wires
# (in this session only), so that the cells show: without a GUI the display controls below do nothing.
read_db $::env(IMAGE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Fill and decap cells cover every free site of a finished layout; they are left out, so the logic shows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
