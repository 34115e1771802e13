# CLOCK ENTRY
# A buffer against each clock pin ahead of the tree (flow/cts_entry.tcl), before anything is measured.
source flow/cts_entry.tcl
foreach port {clk mgmt_clk} {
  clock_entry_buffer $port BUFx24_ASAP7_75t_R
}

# PORT BUDGETS
# The port delays count from the tree's mean arrival from now on (flow/flow_constraints.tcl).
source flow/flow_constraints.tcl
estimate_parasitics -placement

# The earliest clock arrival at the registers that launch a macro's inputs.
proc launch_arrival {macro corner} {
  set inputs [get_pins -of_objects $macro -filter "direction==input && !is_clock"]
  set earliest ""
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[get_property $cell is_memory] || $clock_pin eq ""} continue
    set arrival [clock_arrival $clock_pin $corner]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc macro_offset {macro corner} {
  return [expr {[launch_arrival $macro $corner] - [clock_arrival [get_pins -of_objects $macro -filter "is_clock"] $corner]}]
}

# PORT REGISTER CLOCKS
# Repeaters now; the port registers' leaves are set once the macros hang on the tree.
source flow/cts_ports.tcl
set repeaters [split_long_leaf_wires clk]
global_connect
estimate_parasitics -placement
puts "PORT CLOCKS $repeaters repeaters added"

# MACRO CLOCKS
# Each macro gets its own buffer at its clock pin, because the pin takes 25 fF and a few um of wire in
# front of it break the clock slew limit. The buffers of a face-to-face pair hang on a tap buffer placed
# at a net of the ungated tree, which must put the macros' clock 40 to 50 ps ahead of the earliest
# register launching their inputs at the fast corner. The registers' clock-to-output then covers the
# macros' 50 ps hold without hold buffers. The launching registers sit behind clock gates and on spread
# leaves, so no fixed level of the tree gives that offset: the tap is chosen by the measured arrivals,
# and the buffer sizes are then stepped until the pair lands in the window.
set ::offset_window {40 50}
set ::macro_clock_buffers {}
set target [expr {([lindex $::offset_window 0] + [lindex $::offset_window 1]) / 2.0}]
set buffer_masters $::env(MACRO_CLOCK_BUFFERS)

proc launch_arrival {pair} {
  return [tcl::mathfunc::min {*}[lmap pin [dict get $::pair_launchers $pair] {clock_arrival $pin fast}]]
}

# The pair's offset at the fast corner: its launching registers' earliest arrival less its macros' latest.
proc pair_offset {pair} {
  set macro_arrival [tcl::mathfunc::max {*}[lmap macro [dict get $::pair_macros $pair] {
    clock_arrival [get_pins -of_objects [get_cells $macro] -filter "is_clock"] fast}]]
  return [expr {[launch_arrival $pair] - $macro_arrival}]
}

proc in_window {offset} {
  return [expr {$offset >= [lindex $::offset_window 0] && $offset <= [lindex $::offset_window 1]}]
}

# Sets the pair's tap and buffer sizes and returns the measured offset.
proc try_tap {pair setting} {
  lassign $setting tap_name x y tap_master macro_master
  set tap_buffer [dict get $::pair_taps $pair]
  $tap_buffer swapMaster [[ord::get_db] findMaster $tap_master]
  $tap_buffer setLocation $x $y
  [$tap_buffer findITerm A] connect [sta::sta_to_db_net [get_nets $tap_name]]
  foreach buffer [dict get $::pair_buffers $pair] {
    $buffer swapMaster [[ord::get_db] findMaster $macro_master]
  }
  estimate_parasitics -placement
  set offset [pair_offset $pair]
  puts [format "MACRO CLOCKS %s: %s and %s from %s, offset %.1f ps" $pair $tap_master $macro_master $tap_name $offset]
  return $offset
}

proc new_clock_buffer {name master x y load_pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $load_pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# face-to-face pairs: macros whose clock pins are less than 20 um apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pair_macros {}
set ::pair_buffers {}
set pair_places {}
foreach entry $::macro_clock_nets {
  lassign $entry macro_name pin_name
  set odb_pin [[sta::sta_to_db_inst [get_cells $macro_name]] findITerm [get_name [get_pins $pin_name]]]
  lassign [[$odb_pin getBBox] ll] x y
  set buffer [new_clock_buffer macro_clock_buffer_[llength $::macro_clock_buffers] [lindex $buffer_masters end] $x $y [list $odb_pin]]
  lappend ::macro_clock_buffers [$buffer getName]
  set pair ""
  dict for {name places} $pair_places {
    lassign [lindex $places 0] other_x other_y
    if {abs($x - $other_x) + abs($y - $other_y) < 20 * $dbu} {
      set pair $name
    }
  }
  if {$pair eq ""} {
    set pair macro_clock_tap_[dict size $pair_places]
  }
  dict lappend pair_places $pair [list $x $y]
  dict lappend ::pair_buffers $pair $buffer
  dict lappend ::pair_macros $pair $macro_name
}

# a tap buffer for each pair, and the pair's launching registers
set ::pair_taps {}
set ::pair_launchers {}
dict for {pair macros} $::pair_macros {
  set places [dict get $pair_places $pair]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set load_pins [lmap buffer [dict get $::pair_buffers $pair] {$buffer findITerm A}]
  dict set ::pair_taps $pair [new_clock_buffer $pair [lindex $buffer_masters end] $x $y $load_pins]
  lappend ::macro_clock_buffers $pair
  dict set pair_places $pair [list $x $y]

  set inputs [get_pins -of_objects [get_cells $macros] -filter "direction==input && !is_clock"]
  set launchers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set launch_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {![get_property $cell is_memory] && $launch_pin ne ""} {
      lappend launchers $launch_pin
    }
  }
  dict set ::pair_launchers $pair $launchers
}

proc report_macro_offsets {} {
  dict for {pair macros} $::pair_macros {
    foreach macro $macros {
      set clock_pin [get_pins -of_objects [get_cells $macro] -filter "is_clock"]
      set offsets {}
      foreach corner {fast slow} {
        set launch [tcl::mathfunc::min {*}[lmap pin [dict get $::pair_launchers $pair] {clock_arrival $pin $corner}]]
        lappend offsets [expr {$launch - [clock_arrival $clock_pin $corner]}]
      }
      puts [format "MACRO OFFSET %-32s fast %5.1f ps, slow %5.1f ps" $macro {*}$offsets]
    }
  }
}

# MACRO TAPS AND PORT LEAVES
# The taps load the tree, so the port registers' leaves are set against the mean after them. The core
# chains' end flops count as port registers too. A register still more than 20 ps out then moves to a
# ungated leaf within 40 um: sign-off's extraction put run H's port registers 5 to 8 ps later than this
# estimate. The leaf moves shift the macros' launching registers in turn (run I: the context pairs went
# from the window to 64 to 70 ps at the fast corner), so the taps are chosen a second time, and the port
# registers that this moves are moved again.
set port_inputs {hdr_valid hdr_data[*] rep_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set port_outputs {hdr_ready rep_valid rep_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
foreach round {1 2} {
  # ungated tree nets with their drivers and their pins' places
  set tree_nets {}
  foreach root [lsort -unique [lmap entry $::macro_clock_nets {lindex $entry 2}]] {
    set nets [list [get_nets $root]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set places {}
      foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || $cell eq "NULL" || [get_full_name $cell] in $::macro_clock_buffers} continue
        lappend places [[sta::sta_to_db_inst $cell] getLocation]
        if {[get_property $pin direction] ne "input" || ![get_property $cell is_buffer]} continue
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$output ne "" && $output ne "NULL"} {
          lappend nets $output
        }
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver ne ""} {
        lappend tree_nets [list [get_full_name $net] $driver $places]
      }
    }
  }

  # TAPS
  # The tap buffer stands at the tap net's pin nearest to the pair, so that the tree net gets almost no
  # extra wire. The delay from the tap is estimated at 25 ps and 0.3 ps/um of wire to the pair, and each
  # measurement corrects the estimate for its pair.
  set middle [lindex $buffer_masters [expr {[llength $buffer_masters] / 2}]]
  set pair_settings {}
  dict for {pair tap_buffer} $::pair_taps {
    lassign [dict get $pair_places $pair] x y
    set launch [launch_arrival $pair]
    set candidates {}
    foreach tree_net $tree_nets {
      lassign $tree_net name driver places
      set nearest ""
      foreach place $places {
        set distance [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance {*}$place]
        }
      }
      lassign $nearest distance tap_x tap_y
      if {$distance > 150} continue
      lappend candidates [list [expr {$launch - [clock_arrival $driver fast] - 25 - 0.3 * $distance}] \
        [list $name $tap_x $tap_y $middle $middle]]
    }
    set correction 0.0
    set kept ""
    for {set try 0} {$try < 6 && [llength $candidates]} {incr try} {
      set ranked [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] + $correction - $target)}] {*}$candidate}]]
      lassign [lindex $ranked 0] miss estimate setting
      set candidates [lsearch -all -inline -not -exact -index {1 0} $candidates [lindex $setting 0]]
      set offset [try_tap $pair $setting]
      set correction [expr {$offset - $estimate}]
      if {$kept eq "" || abs($offset - $target) < [lindex $kept 0]} {
        set kept [list [expr {abs($offset - $target)}] $setting]
      }
      if {[in_window $offset]} break
    }
    dict set pair_settings $pair [lindex $kept 1]
    try_tap $pair [lindex $kept 1]
  }

  # BUFFER SIZES
  # A pair still outside the window tries every size of its macro buffers, then of its tap buffer, and
  # keeps the best. Larger buffers are faster but load the tap more, so the step is not monotonic. The
  # taps load the tree that the other pairs hang on, so the sizing runs in passes.
  for {set pass 0} {$pass < 3} {incr pass} {
    set missed 0
    dict for {pair setting} $pair_settings {
      set offset [pair_offset $pair]
      if {[in_window $offset]} continue
      set kept [list [expr {abs($offset - $target)}] $setting]
      foreach field {4 3} {
        foreach master $buffer_masters {
          set trial [lreplace [lindex $kept 1] $field $field $master]
          if {$trial eq [lindex $kept 1]} continue
          set offset [try_tap $pair $trial]
          if {abs($offset - $target) < [lindex $kept 0]} {
            set kept [list [expr {abs($offset - $target)}] $trial]
          }
          if {[in_window $offset]} break
        }
        if {[in_window $offset]} break
      }
      set setting [lindex $kept 1]
      set offset [try_tap $pair $setting]
      if {![in_window $offset]} {
        incr missed
      }
      dict set pair_settings $pair $setting
    }
    puts "MACRO CLOCKS pass $pass: $missed pairs outside the window"
    if {$missed == 0} break
  }

  if {$round == 1} {
    adjust_port_leaves clk $port_inputs $port_outputs
  }
  move_port_sinks clk $port_inputs $port_outputs 20 40
  report_macro_offsets
}

# TIMING REPAIR
set before_repair [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing_helper
report_hold_buffers $before_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_macro_offsets
report_port_offsets clk $port_inputs $port_outputs
