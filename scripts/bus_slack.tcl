source scripts/check_setup.tcl
package require json

# BUS PLAN
if {![file exists $::env(BUS_PLAN)]} {
  result FAIL "no bus plan $::env(BUS_PLAN)"
}
set channel [open $::env(BUS_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel
if {![dict exists $plan buses] || [llength [dict get $plan buses]] == 0} {
  result FAIL "the bus plan lists no bus"
}

set block [load_timing SS]

# REGISTER NAMES
# A plan pattern matches the register's name without escapes, and only its stars are wildcards.
set registers {}
foreach cell [all_registers -cells] {
  lappend registers [string map {\\ ""} [get_full_name $cell]] $cell
}

proc matching {patterns} {
  set cells {}
  foreach {name cell} $::registers {
    foreach pattern $patterns {
      if {[string match [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern] $name]} {
        lappend cells $cell
        break
      }
    }
  }
  return $cells
}

# STAGES
# A stage runs from a station to a station at a later edge of the same bus that its registers reach.
# Every station must start or end a stage. Stages end on D pins, because OpenSTA keeps the scan
# input's setup check with scan_en held low.
say "setup slack of the planned bus stages at SS, parasitics $::parasitics, times in ps"
say [format "%-18s %-20s %-20s %9s  %s" bus from to slack endpoint]
set problems {}
set worst ""
set stages 0
foreach bus [dict get $plan buses] {
  set bus_name [dict get $bus name]
  set stations {}
  set ordered [lsort -integer -index 1 [lmap entry [dict get $bus stations] {list $entry [dict get $entry edge]}]]
  foreach station [lmap entry $ordered {lindex $entry 0}] {
    set label "e[dict get $station edge] [lindex [dict get $station zones] 0]"
    set cells [matching [dict get $station registers]]
    if {[llength $cells] == 0} {
      say [format "%-18s %-20s %-20s %9s" $bus_name $label - "no register"]
      lappend problems "$bus_name $label names no register"
      continue
    }
    lappend stations [list [dict get $station edge] $label $cells [llength $stations]]
  }

  set staged {}
  foreach end $stations {
    lassign $end end_edge end_label end_cells end_index
    foreach start $stations {
      lassign $start start_edge start_label start_cells start_index
      if {$start_edge >= $end_edge} continue
      set paths [find_timing_paths -from $start_cells -to [get_pins -of_objects $end_cells -filter "name == D"] \
                   -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} continue
      set slack ""
      foreach path $paths {
        if {$slack eq "" || [get_property $path slack] < $slack} {
          set slack [get_property $path slack]
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      say [format "%-18s %-20s %-20s %9.1f  %s" $bus_name $start_label $end_label $slack $endpoint]
      incr stages
      dict set staged $start_index 1
      dict set staged $end_index 1
      if {$slack < 0} {
        set miss [expr {-$slack}]
        lappend problems [format "%s %s to %s misses setup by %.1f ps" $bus_name $start_label $end_label $miss]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  foreach station $stations {
    if {![dict exists $staged [lindex $station 3]]} {
      say [format "%-18s %-20s %-20s %9s" $bus_name [lindex $station 1] - "no path"]
      lappend problems "$bus_name [lindex $station 1] starts or ends no stage"
    }
  }
}

# VERDICT
if {[llength $problems] > 0} {
  result FAIL "[llength $problems] problems in $stages stages, [lindex $problems 0]"
}
result PASS [format "worst setup slack %.1f ps over %d stages" $worst $stages]
