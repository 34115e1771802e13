# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7 (M5 has 19), so the
# builder and every later estimate take the clock nets on their real layer.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The macros are taken off the clock before the tree is built, so the builder balances registers only.
# Each macro is hung back on the register tree after it, ahead of its launching registers.
set ::macro_clock_nets {}
foreach macro [get_cells -filter "is_memory"] {
  set pin [get_pins -of_objects $macro -filter "is_clock"]
  set net [get_nets -of_objects $pin]
  lappend ::macro_clock_nets [list [get_full_name $macro] [get_full_name $pin] [get_full_name $net]]
  disconnect_pin [get_full_name $net] $pin
}
if {[llength $::macro_clock_nets] == 0} {
  utl::error FLW 920 "No macro clock pin found."
}
puts "MACRO CLOCKS [llength $::macro_clock_nets] macro clock pins taken off the tree"
