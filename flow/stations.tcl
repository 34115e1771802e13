# ZONES
# Zones follow the placed bank row, so the bus plan holds whatever the outline turns out to be.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set zones [dict create \
  west [list [$core xMin] [expr {[$core xMin] + round($::env(FLOORPLAN_WEST_ZONE) * $dbu)}]] \
  east [list [expr {[$core xMax] - round($::env(FLOORPLAN_EAST_ZONE) * $dbu)}] [$core xMax]] \
  middle_third [list [expr {[$core xMin] + [$core dx] / 3}] [expr {[$core xMin] + 2 * [$core dx] / 3}]]]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  dict set zones quarter$quarter [list [expr {[$core xMin] + $quarter * [$core dx] / 4}] [expr {[$core xMin] + ($quarter + 1) * [$core dx] / 4}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ctx_lookup[./]u_bank\d[./]u_macro$} $name]} {
    set zone context_pair
  } elseif {[regexp {^u_sg_station(\d)[./]u_bank\d[./]u_macro$} $name -> station]} {
    set zone sg_pair$station
  } elseif {[regexp {^u_oif_walk[./]u_bank(\d)[./]u_macro$} $name -> bank]} {
    set zone oif_pair[expr {$bank / 2}]
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $zones $zone]} {
    lassign [dict get $zones $zone] low high
    dict set zones $zone [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  } else {
    dict set zones $zone [list [$box xMin] [$box xMax]]
  }
}
dict set zones rpf_gap [list [lindex [dict get $zones sg_pair3] 1] [lindex [dict get $zones oif_pair0] 0]]

# STATION REGISTERS
# A station register that global placement left outside its planned x range moves into a 10 um band along
# the near edge of that range, 5 um in and spread by its distance. All station registers are then held while an
# incremental placement brings their logic after them.
proc name_pattern {glob} {
  return "^[join [lmap part [split $glob *] {regsub -all {[][\\.$^+?(){}|]} $part {\\&}}] .*]\$"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

package require json
set plan_file [open $::env(BUS_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set inset [expr {5 * $dbu}]
set held {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach bus [dict get $plan buses] {
  foreach station [dict get $bus stations] {
    set low [tcl::mathfunc::min {*}[lmap zone [dict get $station zones] {lindex [dict get $zones $zone] 0}]]
    set high [tcl::mathfunc::max {*}[lmap zone [dict get $station zones] {lindex [dict get $zones $zone] 1}]]
    set patterns [lmap register [dict get $station registers] {name_pattern $register}]
    set matched 0
    set moved 0
    foreach entry $flops {
      lassign $entry name inst
      if {![matches_any $name $patterns]} continue
      incr matched
      # A register that an earlier station already holds stays where that station put it.
      if {[$inst getPlacementStatus] == "FIRM"} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set band [expr {max(1, min(10 * $dbu, $high - $low - 2 * $inset - $width))}]
      if {$x < $low + $inset} {
        set x [expr {$low + $inset + ($low - $x) % $band}]
      } elseif {$x > $high - $inset - $width} {
        set x [expr {$high - $inset - $width - ($x - $high) % $band}]
      } else {
        $inst setPlacementStatus FIRM
        lappend held $inst
        continue
      }
      # A register that lands over a bank goes up into the spine above it.
      foreach box $macro_boxes {
        lassign $box left right top
        if {$x + $width > $left && $x < $right && $y < $top} {
          set y [expr {$top + $dbu}]
        }
      }
      $inst setLocation $x $y
      incr moved
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    puts [format "STATION %s %s: %d of %d moved into %.1f to %.1f um" [dict get $bus name] \
      [lindex [dict get $station registers] 0] $moved $matched \
      [expr {double($low - [$core xMin]) / $dbu}] [expr {double($high - [$core xMin]) / $dbu}]]
  }
}

# INCREMENTAL PLACEMENT
set arguments [list -incremental -density [place_density_with_lb_addon]]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend arguments -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend arguments -timing_driven
}
log_cmd global_placement {*}$arguments
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Legalize now, so that repair sees the station registers where they will stay.
detailed_placement
