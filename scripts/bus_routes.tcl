package require json

proc fail {message} {
  puts stderr "bus_routes: $message"
  exit 1
}

# INPUTS
foreach name {ODB BUS_PLAN TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ODB BUS_PLAN} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set channel [open $::env(BUS_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel
if {![dict exists $plan buses] || [llength [dict get $plan buses]] == 0} {
  fail "$::env(BUS_PLAN) lists no bus"
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set microns [$block getDbUnitsPerMicron]

# CELL KINDS
# A repeater is any cell with exactly one signal input and one signal output (buffers, inverters,
# delay cells). A cell with a clock pin, and every macro, ends a stage.
set kind {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set inputs 0
    set outputs 0
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
      switch [$mterm getSigType] {
        CLOCK { set clocked 1 }
        SIGNAL {
          if {[$mterm getIoType] eq "INPUT"} { incr inputs }
          if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
      }
    }
    if {$clocked} {
      dict set kind [$master getName] sequential
    } elseif {$inputs == 1 && $outputs == 1} {
      dict set kind [$master getName] repeater
    } else {
      dict set kind [$master getName] logic
    }
  }
}

# Hold repair names its buffers hold<n>. They are counted apart, as they pad short paths and repeat
# no wire.
proc kind_of {inst} {
  set kind [dict get $::kind [[$inst getMaster] getName]]
  if {$kind eq "repeater" && [regexp {^hold[0-9]+$} [$inst getName]]} {
    return hold
  }
  return $kind
}

# REGISTER NAMES
# A plan pattern matches the register's name without escapes, and only its stars are wildcards.
set registers {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "sequential" && ![[$inst getMaster] isBlock]} {
    lappend registers [string map {\\ ""} [$inst getName]] $inst
  }
}

proc matching {patterns} {
  set found {}
  foreach {name inst} $::registers {
    foreach pattern $patterns {
      if {[string match [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern] $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# CONES
# The forward cone of a station runs through combinational cells from its registers' outputs and
# records every D pin that it reaches.
proc forward_cone {launch} {
  set cells {}
  set ends {}
  set queue {}
  foreach inst $launch {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[kind_of $inst] eq "sequential"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set ends $iterm 1
        }
        continue
      }
      if {[dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells $ends]
}

# Walking back from a D pin through the forward cone gives the stage's cells and nets. The depth of a
# cell is the largest number of repeaters in series from a launching register up to its output, with
# and without the hold buffers.
proc stage_depth {inst} {
  upvar #0 stage stage
  if {[dict exists $stage depth $inst]} {
    return [dict get $stage depth $inst]
  }
  if {[dict exists $stage launch $inst]} {
    dict set stage depth $inst {0 0}
    return {0 0}
  }
  set all 0
  set wire 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || !([dict exists $stage launch $driver] || [dict exists $stage cone $driver])} continue
    dict set stage nets [$iterm getNet] 1
    lassign [stage_depth $driver] driver_all driver_wire
    set all [expr {max($all, $driver_all)}]
    set wire [expr {max($wire, $driver_wire)}]
  }
  dict set stage cells $inst 1
  switch [kind_of $inst] {
    repeater { set depth [list [incr all] [incr wire]] }
    hold { set depth [list [incr all] $wire] }
    default { set depth [list $all $wire] }
  }
  dict set stage depth $inst $depth
  return $depth
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# WIRES
# Lengths run from point to point of each routed path, so vias and patches add nothing.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc wire_lengths {nets} {
  set lengths {}
  foreach layer $::layers {
    dict set lengths $layer 0
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "net [$net getName] has no routed wire in $::env(ODB)"
    }
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
      set point [$::path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$::path_iterator getNextShape $::path_shape]} {
        set next [$::path_shape cget -point]
        if {[[$::path_shape cget -shape] isSegment]} {
          set layer [[$::path_shape cget -layer] getName]
          if {![dict exists $lengths $layer]} {
            fail "net [$net getName] has wire on $layer"
          }
          dict incr lengths $layer [expr {abs([$next getX] - $x) + abs([$next getY] - $y)}]
        }
        set x [$next getX]
        set y [$next getY]
      }
    }
  }
  return $lengths
}

# STAGES
# Stations and stages are those of the bus-stage slack check: a stage runs from a station to a
# station at a later edge of the same bus that its registers reach through logic.
set stage_rows {}
set bus_rows {}
foreach bus [dict get $plan buses] {
  set bus_name [dict get $bus name]
  set stations {}
  foreach station [lsort -integer -index 0 [lmap entry [dict get $bus stations] {list [dict get $entry edge] $entry}]] {
    set entry [lindex $station 1]
    set cells [matching [dict get $entry registers]]
    if {[llength $cells] == 0} {
      fail "$bus_name station at edge [dict get $entry edge] names no register of the database"
    }
    lappend stations [list [dict get $entry edge] "e[dict get $entry edge] [lindex [dict get $entry zones] 0]" $cells]
  }

  set bus_nets {}
  set bus_cells {}
  set bus_all 0
  set bus_wire 0
  set staged {}
  foreach start $stations {
    lassign $start start_edge start_label start_cells
    lassign [forward_cone $start_cells] cone reached
    foreach end $stations {
      lassign $end end_edge end_label end_cells
      if {$end_edge <= $start_edge} continue
      set ends {}
      foreach inst $end_cells {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [dict exists $reached $iterm]} {
          lappend ends $iterm
        }
      }
      if {[llength $ends] == 0} continue

      set stage [dict create cone $cone launch {} depth {} cells {} nets {}]
      foreach inst $start_cells {
        dict set stage launch $inst 1
      }
      set all 0
      set wire 0
      set sum 0
      foreach iterm $ends {
        dict set stage nets [$iterm getNet] 1
        lassign [stage_depth [driver_of [$iterm getNet]]] bit_all bit_wire
        set all [expr {max($all, $bit_all)}]
        set wire [expr {max($wire, $bit_wire)}]
        incr sum $bit_all
      }
      set count [dict create repeater 0 hold 0 logic 0]
      foreach inst [dict keys [dict get $stage cells]] {
        dict incr count [kind_of $inst]
        dict set bus_cells $inst 1
      }
      foreach net [dict keys [dict get $stage nets]] {
        dict set bus_nets $net 1
      }
      set bus_all [expr {max($bus_all, $all)}]
      set bus_wire [expr {max($bus_wire, $wire)}]
      dict set staged $start_label 1
      dict set staged $end_label 1
      lappend stage_rows [list $bus_name $start_label $end_label [llength $ends] $all $wire \
                            [format %.1f [expr {double($sum) / [llength $ends]}]] \
                            [dict get $count repeater] [dict get $count hold] [dict get $count logic] \
                            [wire_lengths [dict keys [dict get $stage nets]]]]
    }
  }
  foreach station $stations {
    if {![dict exists $staged [lindex $station 1]]} {
      fail "$bus_name [lindex $station 1] starts or ends no stage"
    }
  }
  set count [dict create repeater 0 hold 0 logic 0]
  foreach inst [dict keys $bus_cells] {
    dict incr count [kind_of $inst]
  }
  lappend bus_rows [list $bus_name [dict get $bus repeaters_per_bit] $bus_all $bus_wire \
                      [dict get $count repeater] [dict get $count hold] [lindex [dict get $bus layers along] 0] \
                      [wire_lengths [dict keys $bus_nets]]]
}

# TABLE
proc row {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-${width}s" $cell]
  }
  string trimright [join $line "  "]
}

proc rule {widths} {
  row $widths [lmap width $widths {string repeat = $width}]
}

proc microns {length} {
  format %.0f [expr {double($length) / $::microns}]
}

proc lengths {lengths} {
  set cells {}
  set total 0
  foreach layer $::used {
    lappend cells [microns [dict get $lengths $layer]]
    incr total [dict get $lengths $layer]
  }
  lappend cells [microns $total]
  return [list $cells $total]
}

set used {}
foreach row [concat $stage_rows $bus_rows] {
  foreach layer $layers {
    if {[dict get [lindex $row end] $layer] > 0} {
      dict set used $layer 1
    }
  }
}
set used [lmap layer $layers {expr {[dict exists $used $layer] ? $layer : [continue]}}]
set layer_widths [lmap layer $used {expr 6}]

set output [open $::env(TABLE) w]
puts $output "Bus stages routed in $::env(ODB), planned in $::env(BUS_PLAN)"
puts $output ""
puts $output "Per bit: repeaters in series from a launching register to a D pin, largest over the stage's bits,"
puts $output "with hold buffers and without them, and their mean with them. Wire in um on each layer, whole nets"
puts $output "with their branches to other loads."
puts $output ""

set widths [concat {18 20 20 5 7 7 5 9 5 6} $layer_widths 6]
puts $output [rule $widths]
puts $output [row $widths [concat {Bus From To Bits "Per bit" "No hold" Mean Repeaters Hold Logic} $used Wire]]
puts $output [rule $widths]
foreach row $stage_rows {
  lassign [lengths [lindex $row end]] cells
  puts $output [row $widths [concat [lrange $row 0 end-1] $cells]]
}
puts $output [rule $widths]
puts $output ""

set widths [concat {18 6 7 7 9 5 7} $layer_widths 6 7]
puts $output [rule $widths]
puts $output [row $widths [concat {Bus Budget "Per bit" "No hold" Repeaters Hold Planned} $used {Wire "On plan"}]]
puts $output [rule $widths]
foreach row $bus_rows {
  set planned [lindex $row 6]
  lassign [lengths [lindex $row end]] cells total
  set share [expr {$total > 0 && [dict exists [lindex $row end] $planned] ? 100.0 * [dict get [lindex $row end] $planned] / $total : 0}]
  puts $output [row $widths [concat [lrange $row 0 end-1] $cells [format %.0f%% $share]]]
}
puts $output [rule $widths]
close $output
puts "bus_routes: [llength $stage_rows] stages of [llength $bus_rows] buses written to $::env(TABLE)"
