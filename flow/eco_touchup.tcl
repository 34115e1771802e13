# ECO TOUCH-UP ROUND
# The repair round routes every signal net again from the guides, which moves slack by a few ps on paths
# that it did not edit (run J: a register path repaired to its 5 ps hold margin came out at -2.3 ps at
# FF). Routing only a few changed nets among the kept wires is no cheaper here: the router worked over
# the whole block, left 601 violations after its first pass and took over 18 minutes a pass (a trial on
# a copy of run J). So this round mends hold without touching the wires. A cell on a path under the hold
# margin moves to the next slower threshold voltage (SLVT to LVT, LVT to RVT). The three flavours share
# their layout but for the implant layer, so every pin and wire stays where it is and the extracted
# parasitics still hold.
#
# ONE CORNER A SESSION
# Each session loads one corner, as sign-off does, because the port budgets' reference register is
# resolved for the corners that are loaded: with both, the register nearest the mean at both (run M's
# database: u_sg_station2.bank_read, hold +3.4 ps at FF); with the fast corner alone, the one sign-off
# uses at FF (u_oif_walk.g_context[8].fields[22], +2.3 ps, as sign-off read). The stage runs the
# sessions slow, fast, slow, fast (flow/backend.mk), so the last two give the figures that sign-off
# reads. Each session writes the setup slack of every cell output at its corner, and a later session
# keeps the setup floor at both corners from it.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 953 "The touch-up round takes one corner a session, not $::env(CORNERS)."
}
set corner $::env(CORNERS)
eco_load_design 5_route.odb $::env(RESULTS_DIR)/5_4_eco.spef
set_dont_use $::env(DONT_USE_CELLS)
report_eco "touch-up before"

# SETUP AT THE OTHER CORNER
# From the other corner's last session, if one has run: {pin slack_ps}.
set other [expr {$corner eq "slow" ? "fast" : "slow"}]
set other_setup {}
set other_file $::env(RESULTS_DIR)/5_5_eco_setup_$other.tsv
if {[file exists $other_file]} {
  set channel [open $other_file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set other_setup {*}[split $line \t]
    }
  }
  close $channel
}
puts "ECO TOUCH-UP $corner: setup floor also read at $other for [dict size $other_setup] cell outputs"

# HOLD BY THRESHOLD VOLTAGE
# A cell is swapped only where its output keeps 50 ps of setup slack at both corners, and one cell a path a pass,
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
      -slack_max $hold_margin] {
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
      if {[dict exists $other_setup $pin_name] && [dict get $other_setup $pin_name] < $setup_floor} continue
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

# SETUP AT THIS CORNER
# For the next session at the other corner, after this session's swaps.
set channel [open $::env(RESULTS_DIR)/5_5_eco_setup_$corner.tsv w]
set written 0
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    puts $channel "[get_full_name $pin]\t$slack"
    incr written
  }
}
close $channel
puts "ECO TOUCH-UP $corner: setup slack of $written cell outputs written"

report_eco "touch-up after"
if {$swaps} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  puts "ECO TOUCH-UP nothing changed, database kept"
}
