# ECO TOUCH-UP ROUND
# The repair round routes every signal net again from the guides, which moves slack by a few ps on paths
# that it did not edit (run J: a register path repaired to its 5 ps hold margin came out at -2.3 ps at
# FF). Routing only a few changed nets among the kept wires is no cheaper here: the router worked over
# the whole block, left 601 violations after its first pass and took over 18 minutes a pass (run M). So
# this round mends hold without touching the wires. A cell on a failing hold path moves to the next
# slower threshold voltage (SLVT to LVT, LVT to RVT). The three flavours share their layout but for the
# implant layer, so every pin and wire stays where it is and the extracted parasitics still hold.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl
eco_load_design 5_route.odb $::env(RESULTS_DIR)/5_4_eco.spef
set_dont_use $::env(DONT_USE_CELLS)
report_eco "touch-up before"

# HOLD BY THRESHOLD VOLTAGE
# A cell is swapped only where its output keeps 50 ps of setup slack, and one cell a path a pass,
# nearest the endpoint first, so that other paths through the cell lose as little as possible.
set hold_margin 3
set setup_floor 50
set vt_steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set registers {}
foreach register [all_registers] {
  dict set registers [get_full_name $register] 1
}
set swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin * 1e-12}]] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]]} continue
      lappend cells [list [get_full_name $cell] [get_full_name $pin]]
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [lreverse $cells]]
  }
  if {[llength $candidates] == 0} break
  set pass_swaps 0
  foreach candidate $candidates {
    lassign $candidate endpoint slack cells
    foreach entry $cells {
      lassign $entry cell_name pin_name
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set slower ""
      foreach {from to} $vt_steps {
        if {[string match *$from $master]} {
          set slower [string range $master 0 end-[string length $from]]$to
          break
        }
      }
      if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
      if {[get_property [get_pins $pin_name] slack_max] < $setup_floor} continue
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      puts [format "ECO TOUCH-UP pass %d: %s %s to %s for %s (hold %.1f ps)" $pass $cell_name $master $slower $endpoint $slack]
      incr pass_swaps
      break
    }
  }
  incr swaps $pass_swaps
  if {$pass_swaps == 0} break
}
puts "ECO TOUCH-UP $swaps cells moved to a slower threshold voltage"
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  puts [format "ECO TOUCH-UP hold still failing at %s: %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# LOAD PIN SLEW
# Reported only: a split here would need a new route. The repair round splits nets ahead of its route.
set slow_pins 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 320} {
    puts [format "ECO TOUCH-UP slew %s %.1f ps" [get_full_name $pin] $slew]
    incr slow_pins
  }
}
puts "ECO TOUCH-UP $slow_pins load pins over 320 ps"

report_eco "touch-up after"
if {$swaps} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  puts "ECO TOUCH-UP nothing changed, database kept"
}
