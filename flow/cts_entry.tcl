# CLOCK ENTRY
# Procedures only; flow/cts_post.tcl calls them on the built tree. The tree builder drives its first
# buffers straight from the clock pin: clk fed two BUFx24 roots 48 to 60 um from the pin (the register
# tree's and the gated tree's), so the pin carried 14.7 fF spread along the wire to them (run L). A timing
# model lumps a pin's load at the top's driver, which put the model's block clock some 5 ps late at SS
# against flat timing (view check, run L). One buffer against the pin now takes the clock in: the pin sees
# its input and a short wire, and the builder's roots hang on its output. Every branch gains the same
# buffer, so the balance of the tree is kept.

# A buffer of master against the pin of port, driving every load that the port drove. Its net takes the
# port net's non-default rule, as the tree's other root nets do. Returns the buffer (odb).
proc clock_entry_buffer {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 950 "No port $port."
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 0} {
    utl::error FLW 951 "Port $port drives nothing."
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 952 "No master $master."
  }
  # the place inside the core nearest the pin's centre; legalization takes it to the nearest free site
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set width [$db_master getWidth]
  set height [$db_master getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

  set name clock_entry_$port
  set buffer [odb::dbInst_create $block $db_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$port_net getNonDefaultRule]
  }
  set load_names {}
  foreach iterm $loads {
    lappend load_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "CLOCK ENTRY %s: %s %s at (%.2f, %.2f) um, pin at (%.2f, %.2f) um, driving %s" $port $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
    [join $load_names ", "]]
  return $buffer
}
