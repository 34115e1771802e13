# PORT REGISTER CLOCKS
# Procedures only. flow/cts_post.tcl sources them before the macros are hung on the tree, and the ECO stage
# reads the port leaves again on the routed database. Port budgets count from the mean
# clock arrival over all of a clock's registers, and sign-off holds the registers on port paths to within
# 5% of the period of it. Two steps bring them there: repeaters here, leaf offsets after the macros.

set ::port_step_buffers 0
# Offsets come from estimated parasitics at the tree stage; a routed database keeps its extracted ones.
if {![info exists ::port_clock_estimate]} {
  set ::port_clock_estimate 1
}

# CLOCK ARRIVALS
# A pin's rising clock arrival at one corner, midway between its early and late arrival.
proc clock_arrival {pin corner} {
  # the property query brings the arrivals up to date
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    utl::error FLW 921 "No $corner clock arrival at [get_full_name $pin]."
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}


# A new clock buffer at a place, fed from net_in, driving load_iterms (odb objects).
proc port_clock_buffer {name master x y net_in load_iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::port_step_buffers
  return $buffer
}

# The ungated tree of a clock: nets reached from its port through buffers only (odb nets).
proc ungated_tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $found
}

# LONG LEAF WIRES
# The builder's last H-tree level drives its leaf buffers directly, so one level-3 buffer at x = 95 um fed
# fourteen leaf buffers at the west edge over 85 um of wire each: those leaves came 100 to 150 ps after
# the rest of the tree, and they clock the header port registers. Where a tree buffer drives two or more
# buffers that lie over 40 um away and within 30 um of each other, one repeater at the group now drives
# them.
proc split_long_leaf_wires {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {40 * $dbu}]
  set reach [expr {30 * $dbu}]
  set count 0
  foreach net [ungated_tree_nets $port] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distant {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far} {
        lappend distant [list $distance $x $y $iterm]
      }
    }
    set distant [lsort -real -decreasing -index 0 $distant]
    while {[llength $distant] >= 2} {
      lassign [lindex $distant 0] - sx sy
      set group {}
      set rest {}
      foreach entry $distant {
        lassign $entry - x y
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set distant $rest
      if {[llength $group] < 2} continue
      # the repeater stands at the group member nearest the group's centre, a place known to be free of macros
      set cx [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set spot [lindex [lsort -real -index 0 [lmap entry $group {
        list [expr {abs([lindex $entry 1] - $cx) + abs([lindex $entry 2] - $cy)}] [lindex $entry 1] [lindex $entry 2]}]] 0]
      set name port_clock_repeater_$count
      set repeater [port_clock_buffer $name BUFx16f_ASAP7_75t_R [lindex $spot 1] [lindex $spot 2] $net [lmap entry $group {lindex $entry 3}]]
      # A group over 80 um from its driver gets a second repeater midway, out of the banks (in the spine
      # above them): in run E, one repeater 113 um from its driver left its 13 leaves 75 ps after the mean
      # once routed, where the estimate had said 4 ps.
      set span [expr {abs([lindex $spot 1] - $dx) + abs([lindex $spot 2] - $dy)}]
      if {$span > 2 * $far} {
        set mx [expr {($dx + [lindex $spot 1]) / 2}]
        set my [expr {($dy + [lindex $spot 2]) / 2}]
        foreach inst [$block getInsts] {
          if {![[$inst getMaster] isBlock]} continue
          set box [$inst getBBox]
          if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
            set my [expr {[$box yMax] + 2 * $dbu}]
          }
        }
        port_clock_buffer ${name}_mid BUFx16f_ASAP7_75t_R $mx $my $net [list [$repeater findITerm A]]
        puts [format "PORT CLOCKS repeater %s_mid halfway, %.1f um from the driver" $name [expr {$span / 2.0 / $dbu}]]
      }
      puts [format "PORT CLOCKS repeater %s drives %d buffers of %s, %.1f um from its driver" $name [llength $group] \
        [$net getName] [expr {[lindex $group 0 0] / double($dbu)}]]
      incr count
    }
  }
  return $count
}

# PORT REGISTERS AND THE MEAN
# Registers at the far end of the paths from or to a clock's ports, by their clock pins.
proc port_register_pins {ports direction} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set found {}
  foreach path [find_timing_paths $side [get_ports $ports] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set point [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    set cell [get_cells -quiet -of_objects $point]
    if {$cell eq ""} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin ne "" && ![get_property $cell is_memory]} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

proc mean_register_arrival {clock corner} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    lappend times [clock_arrival $pin $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# LEAF OFFSETS
# Run after the macros hang on the tree, whose tap buffers load it. A leaf buffer whose port registers
# come more than 15 ps after the mean at SS, and that hangs on a repeater, has that repeater moved one
# level up the tree, again while that helps (at most three levels), and back if a move overshoots. A leaf whose port registers come more than 15 ps
# before the mean gets delay buffers at its input, one at a time, until it lies within 15 ps.
proc leaf_offset {leaf_pins target} {
  if {$::port_clock_estimate} {
    estimate_parasitics -placement
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $leaf_pins {clock_arrival $pin slow}]] / [llength $leaf_pins]}]
  return [expr {$mean - $target}]
}

# The port registers' clock pins grouped by the leaf buffer that drives them (a dict), and the target.
proc port_leaves {clock ports_in ports_out} {
  set pins [concat [port_register_pins $ports_in in] [port_register_pins $ports_out out]]
  set target [mean_register_arrival $clock slow]
  set leaves {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  puts [format "PORT CLOCKS %s: %d port registers on %d leaves, mean arrival of all registers %.1f ps at SS" \
    $clock [llength $pins] [dict size $leaves] $target]
  return [list $leaves $target]
}

# Delay buffers at the input of each leaf whose port registers come more than limit ps before the
# target, one at a time, at most steps of them. Returns the number added; prefix names them.
proc delay_early_leaves {leaves target limit steps prefix} {
  set block [ord::get_db_block]
  set count 0
  dict for {leaf leaf_pins} $leaves {
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL" || ![string match BUF* [[$leaf_inst getMaster] getName]]} continue
    for {set step 0} {$step < $steps} {incr step} {
      set offset [leaf_offset $leaf_pins $target]
      puts [format "PORT CLOCKS leaf %s: %d port registers %+.1f ps from the mean" $leaf [llength $leaf_pins] $offset]
      if {$offset > -$limit} break
      set input [$leaf_inst findITerm A]
      lassign [$leaf_inst getLocation] x y
      port_clock_buffer ${prefix}_$count BUFx4f_ASAP7_75t_R $x $y [$input getNet] [list $input]
      incr count
    }
  }
  return $count
}

proc adjust_port_leaves {clock ports_in ports_out} {
  set block [ord::get_db_block]
  lassign [port_leaves $clock $ports_in $ports_out] leaves target

  # late leaves under a repeater: the repeater moves up one level
  set moved {}
  dict for {leaf leaf_pins} $leaves {
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL" || ![string match BUF* [[$leaf_inst getMaster] getName]]} continue
    set offset [leaf_offset $leaf_pins $target]
    if {$offset <= 15} continue
    set repeater [[[[$leaf_inst findITerm A] getNet] getFirstOutput] getInst]
    if {![string match port_clock_repeater_* [$repeater getName]]} continue
    # A repeater with a halfway repeater ahead of it moves by that one.
    set ahead [[[$repeater findITerm A] getNet] getFirstOutput]
    if {$ahead ne "NULL" && [[$ahead getInst] getName] eq "[$repeater getName]_mid"} {
      set repeater [$ahead getInst]
    }
    if {[$repeater getName] in $moved} continue
    # Up one level at a time while that brings the leaf nearer the mean, at most three levels.
    for {set level 0} {$level < 3 && $offset > 15} {incr level} {
      set repeater_input [$repeater findITerm A]
      set old_net [$repeater_input getNet]
      set upper_term [$old_net getFirstOutput]
      if {$upper_term eq "NULL"} break
      set new_net [[[$upper_term getInst] findITerm A] getNet]
      if {$new_net eq "NULL"} break
      $repeater_input disconnect
      $repeater_input connect $new_net
      set after [leaf_offset $leaf_pins $target]
      if {abs($after) < abs($offset)} {
        puts [format "PORT CLOCKS repeater %s moved from %s to %s: leaf %s %+.1f ps, was %+.1f ps" \
          [$repeater getName] [$old_net getName] [$new_net getName] $leaf $after $offset]
        if {[$repeater getName] ni $moved} {
          lappend moved [$repeater getName]
        }
        set offset $after
      } else {
        $repeater_input disconnect
        $repeater_input connect $old_net
        puts [format "PORT CLOCKS repeater %s kept on %s: leaf %s would be %+.1f ps, is %+.1f ps" \
          [$repeater getName] [$old_net getName] $leaf $after $offset]
        break
      }
    }
  }

  # early leaves: delay buffers
  set count [delay_early_leaves $leaves $target 15 6 port_clock_delay]
  global_connect
  estimate_parasitics -placement
  puts "PORT CLOCKS [llength $moved] repeaters moved up and $count delay buffers added"
}

# Routed database only: a leaf whose port registers come more than limit ps after the target tries the
# next larger buffer for the leaf and then for the buffer that drives it, and keeps each swap that brings
# the leaf nearer. Resized cells keep their place here; the caller legalizes them. Returns the swaps kept.
proc speed_late_leaves {leaves target limit} {
  set block [ord::get_db_block]
  set sizes {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set kept 0
  dict for {leaf leaf_pins} $leaves {
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL"} continue
    set offset [leaf_offset $leaf_pins $target]
    if {$offset <= $limit} continue
    set driver_term [[[$leaf_inst findITerm A] getNet] getFirstOutput]
    set candidates [list $leaf_inst]
    if {$driver_term ne "NULL"} {
      lappend candidates [$driver_term getInst]
    }
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set larger [lindex $sizes [expr {$index + 1}]]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
      set after [leaf_offset $leaf_pins $target]
      if {$after < $offset} {
        puts [format "PORT CLOCKS %s %s to %s: leaf %s %+.1f ps, was %+.1f ps" [$inst getName] $master $larger $leaf $after $offset]
        set offset $after
        incr kept
      } else {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      }
      if {$offset <= $limit} break
    }
  }
  return $kept
}

# SINK MOVES
proc buffers_to_port {inst} {
  for {set step 0} {$step < 64} {incr step} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# A port register on an ungated leaf that stays more than limit ps from the target after the leaf
# adjustment moves its clock pin to the ungated leaf within radius um whose arrival is nearest the
# target, and back if the measured arrival does not come nearer. A gated leaf never takes a register
# from an ungated one. Returns the moves kept.
proc move_port_sinks {clock ports_in ports_out limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_leaves $clock $ports_in $ports_out] leaves target

  # ungated leaves: buffers that drive register clock pins, with only buffers between them and the port
  set leaf_places {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[dict exists $leaf_places [$leaf getName]] || ![buffers_to_port $leaf]} continue
    dict set leaf_places [$leaf getName] [list $leaf {*}[$leaf getLocation]]
  }

  set kept 0
  dict for {leaf leaf_pins} $leaves {
    if {![dict exists $leaf_places $leaf]} continue
    foreach pin $leaf_pins {
      set offset [expr {[clock_arrival $pin slow] - $target}]
      if {abs($offset) <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      set old_net [$iterm getNet]
      set wire_delay [expr {[clock_arrival $pin slow] - [clock_arrival [get_pins $leaf/Y] slow]}]
      set best ""
      dict for {name place} $leaf_places {
        lassign $place other other_x other_y
        if {$name eq $leaf || abs($other_x - $x) + abs($other_y - $y) > $radius * $dbu} continue
        set predicted [expr {[clock_arrival [get_pins $name/Y] slow] + $wire_delay - $target}]
        if {$best eq "" || abs($predicted) < [lindex $best 0]} {
          set best [list [expr {abs($predicted)}] $other]
        }
      }
      if {$best eq "" || [lindex $best 0] >= abs($offset) - 5} continue
      set new_net [[[lindex $best 1] findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      estimate_parasitics -placement
      set after [expr {[clock_arrival $pin slow] - $target}]
      if {abs($after) < abs($offset)} {
        puts [format "PORT CLOCKS %s from %s to %s: %+.1f ps, was %+.1f ps" [get_full_name $pin] $leaf \
          [[lindex $best 1] getName] $after $offset]
        incr kept
      } else {
        $iterm disconnect
        $iterm connect $old_net
        estimate_parasitics -placement
      }
    }
  }
  puts "PORT CLOCKS $kept port registers moved to another leaf"
  return $kept
}

# HOLD BUFFERS BY CLASS
# New cells named hold* that timing repair added since the names in before, by the path they sit on:
# macro inputs, port inputs, scan (a flop's output to a scan input) or functional.
proc report_hold_buffers {before} {
  set block [ord::get_db_block]
  set old {}
  foreach name $before {
    dict set old $name 1
  }
  set counts [dict create macro 0 port 0 scan 0 functional 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] || ![string match hold* $name]} continue
    set source [[$inst findITerm A] getNet]
    for {set step 0} {$step < 100 && ![llength [$source getBTerms]]} {incr step} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    for {set step 0} {$step < 100 && [llength $nets]} {incr step} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match hold* [[$iterm getInst] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set class functional
    if {[llength [lsearch -all -inline [lmap iterm $sinks {[[$iterm getInst] getMaster] getType}] BLOCK]]} {
      set class macro
    } elseif {[llength [$source getBTerms]]} {
      set class port
    } elseif {[llength [lsearch -all -inline [lmap iterm $sinks {[$iterm getMTerm] getName}] SI]]} {
      set class scan
    }
    dict incr counts $class
  }
  puts "HOLD BUFFERS [tcl::mathop::+ {*}[dict values $counts]]: [join [lmap {class count} $counts {list $class $count}] {, }]"
  return $counts
}

# The spread of the port registers' clock arrivals around the mean of all registers, at SS.
proc report_port_offsets {clock ports_in ports_out} {
  set pins [concat [port_register_pins $ports_in in] [port_register_pins $ports_out out]]
  set target [mean_register_arrival $clock slow]
  set offsets [lmap pin $pins {expr {[clock_arrival $pin slow] - $target}}]
  set worst [lindex [lsort -real -decreasing [lmap offset $offsets {expr {abs($offset)}}]] 0]
  set index [lsearch -exact [lmap offset $offsets {expr {abs($offset)}}] $worst]
  puts [format "PORT CLOCKS %s: %d port registers from %+.1f to %+.1f ps of the mean at SS, worst %s" $clock \
    [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [get_full_name [lindex $pins $index]]]
}
