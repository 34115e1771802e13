# LOAD PIN SLEW
# repair_design judges a net's slew at its driver. On a resistive net with many loads the wire adds most of
# the slew at the far loads: run J's place8680/A read 289.9 ps at FF on the extracted route while its
# driver (place8681/Y, BUFx10) read 72 ps, the repair left the net, and the route from the guides took
# the pin to 320.8 ps (limit 320 ps). This proc reads the slew at every data load pin, and where a net's
# loads are over the threshold while others on it are not, a new buffer at the slow loads' centroid
# takes them over. A net whose every load is slow is left to repair_design, which resizes or buffers
# its driver.
proc split_slow_loads {threshold buffer_cell prefix} {
  set slow_by_net {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend slow_by_net [get_full_name $net] $pin
  }
  set count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name slow_pins} $slow_by_net {
    set net [get_nets $net_name]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts [format "ECO LOAD SLEW %s: %d slow loads, no single driver, left to repair_design" $net_name [llength $slow_pins]]
      continue
    }
    if {[llength $slow_pins] == [llength $loads]} {
      puts [format "ECO LOAD SLEW %s: all %d loads slow, left to repair_design" $net_name [llength $loads]]
      continue
    }
    set sx 0
    set sy 0
    set worst 0
    foreach pin $slow_pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set n [llength $slow_pins]
    set x [expr {double($sx) / $n / $dbu}]
    set y [expr {double($sy) / $n / $dbu}]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins $slow_pins -location [list $x $y] \
      -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
    puts [format "ECO LOAD SLEW %s: driver %s, %d of %d loads over %.0f ps (worst %.1f ps) moved to %s_buf_%d at %.1f %.1f um" \
      $net_name [get_full_name $driver] $n [llength $loads] $threshold $worst $prefix $count $x $y]
  }
  puts "ECO LOAD SLEW $count nets split"
  return $count
}
