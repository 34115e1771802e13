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
# A station register that global placement left inside its planned x range is held where it is. The ones
# left outside it move into a band along the near edge of that range, 5 um in: a lattice of sites, a site
# every three rows and every 1.25 register widths, which holds the moved registers at about 27% density,
# so that the logic that follows them still finds room under the placement density of 0.40.
# The band is at least 10 um wide, and wide enough that the lattice rows spread over the free height:
# over the banks that is the spine above them, elsewhere the core height. Registers take the lattice in
# the order of their placed height and their distance from the range, so that neighbours stay together.
# All station registers are then held while a placement from the current positions brings their logic
# after them.
#
# An earlier version moved every register by its distance modulo a fixed 10 um band and lifted the ones
# over a bank to one height above it: the 864 field registers of the OIF walk's contexts landed in a
# 10 um by 25 um patch above OIF bank 0 at about 100% density, where detailed routing could not finish.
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
set site [[lindex [$block getRows] 0] getSite]
# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::station_core $core
set ::station_dbu $dbu
set ::station_min_band [expr {10 * $dbu}]
set ::station_site_width [$site getWidth]
set ::station_row_height [$site getHeight]
set ::station_macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set site_width $::station_site_width

# Free height of a band from left to right: above the highest bank (with its halo) that the band
# overlaps, else the whole core. One row is kept free at the top and the bottom.
proc band_room {left right} {
  global station_core station_macro_boxes station_row_height
  set core $station_core
  set macro_boxes $station_macro_boxes
  set row_height $station_row_height
  set bottom [$core yMin]
  foreach box $macro_boxes {
    lassign $box box_left box_right box_top
    if {$right > $box_left && $left < $box_right} {
      set bottom [expr {max($bottom, $box_top)}]
    }
  }
  set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
  return [list [expr {$bottom + $row_height}] [expr {[$core yMax] - 2 * $row_height}]]
}

# Puts the registers (each {inst x y}) on a lattice that starts at edge and grows away from the range's
# middle (direction +1 from the low edge, -1 from the high edge), at most span wide. Returns the band.
proc place_lattice {entries edge direction span} {
  global station_core station_site_width station_row_height station_min_band station_dbu
  set core $station_core
  set site_width $station_site_width
  set row_height $station_row_height
  set min_band $station_min_band
  set dbu $station_dbu
  set count [llength $entries]
  set width [tcl::mathfunc::max {*}[lmap entry $entries {[[lindex $entry 0] getMaster] getWidth}]]
  set column_pitch [expr {(int(ceil(1.25 * $width / $site_width))) * $site_width}]
  set row_pitch [expr {3 * $row_height}]
  set band [expr {min($span, $min_band)}]
  while 1 {
    set columns [expr {max(1, ($band - $width) / $column_pitch + 1)}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    if {$direction > 0} {
      lassign [band_room $edge [expr {$edge + $band}]] bottom top
    } else {
      lassign [band_room [expr {$edge - $band}] $edge] bottom top
    }
    set height_rows [expr {($top - $bottom) / $row_height}]
    if {$rows * 3 <= $height_rows || $band >= $span} break
    set band [expr {min($span, $band + $column_pitch)}]
  }
  if {$rows * 3 > $height_rows} {
    utl::warn FLW 910 [format "%d station registers need %d lattice rows at %.1f um from the edge; %d fit." \
      $count $rows [expr {double($band) / $dbu}] [expr {$height_rows / 3}]]
  }
  # Spread the rows evenly over the free height, on whole rows.
  set step [expr {max(3, $height_rows / max(1, $rows))}]
  set ordered [lsort -integer -index 2 [lsort -integer -index 1 $entries]]
  set index 0
  set x0 [expr {[$core xMin] + (($edge - [$core xMin]) / $site_width) * $site_width}]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    if {$direction > 0} {
      set x [expr {$x0 + $column * $column_pitch}]
    } else {
      set x [expr {$x0 - $column * $column_pitch - [[$inst getMaster] getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    }
    set y [expr {$bottom + ($row * $step % max(1, $height_rows - 1)) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  return $band
}

set edge_used [dict create]
foreach bus [dict get $plan buses] {
  foreach station [dict get $bus stations] {
    set low [tcl::mathfunc::min {*}[lmap zone [dict get $station zones] {lindex [dict get $zones $zone] 0}]]
    set high [tcl::mathfunc::max {*}[lmap zone [dict get $station zones] {lindex [dict get $zones $zone] 1}]]
    set patterns [lmap register [dict get $station registers] {name_pattern $register}]
    set matched 0
    set west_entries {}
    set east_entries {}
    foreach entry $flops {
      lassign $entry name inst
      if {![matches_any $name $patterns]} continue
      incr matched
      # A register that an earlier station already holds stays where that station put it.
      if {[$inst getPlacementStatus] == "FIRM"} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {$x < $low + $inset} {
        lappend west_entries [list $inst [expr {$low - $x}] $y]
      } elseif {$x > $high - $inset - $width} {
        lappend east_entries [list $inst [expr {$x - $high}] $y]
      } else {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    # The range less both insets is shared between the two sides by their register counts. A band starts
    # where the bands that earlier stations laid at the same edge end, so that stations sharing a zone
    # do not stack on one lattice.
    set moved_count [expr {[llength $west_entries] + [llength $east_entries]}]
    set bands {}
    foreach side {west east} entries [list $west_entries $east_entries] edge [list [expr {$low + $inset}] [expr {$high - $inset}]] direction {1 -1} {
      if {![llength $entries]} continue
      set key $edge,$direction
      set used [expr {[dict exists $edge_used $key] ? [dict get $edge_used $key] : 0}]
      set span [expr {($high - $low - 2 * $inset) * [llength $entries] / $moved_count - $used}]
      set span [expr {max(10 * $site_width, $span)}]
      set band [place_lattice $entries [expr {$edge + $direction * $used}] $direction $span]
      dict set edge_used $key [expr {$used + $band + 2 * $site_width}]
      lappend bands [format "%.1f um from the %s edge%s" [expr {double($band) / $dbu}] $side \
        [expr {$used ? [format " after %.1f um of earlier bands" [expr {double($used) / $dbu}]] : ""}]]
      lappend held {*}[lmap entry $entries {lindex $entry 0}]
    }
    puts [format "STATION %s %s: %d of %d moved into %.1f to %.1f um%s" [dict get $bus name] \
      [lindex [dict get $station registers] 0] [expr {[llength $west_entries] + [llength $east_entries]}] $matched \
      [expr {double($low - [$core xMin]) / $dbu}] [expr {double($high - [$core xMin]) / $dbu}] \
      [expr {[llength $bands] ? ", bands [join $bands { and }]" : ""}]]
  }
}

# PLACEMENT FROM THE CURRENT POSITIONS
# With every cell placed, global_placement -incremental does nothing here (GPL-0156, "Identified all
# instances as placed. Skipping incremental mode"). A placement that skips only the initial solve starts
# from the current positions, with the station registers held.
set arguments [list -skip_initial_place -density [place_density_with_lb_addon]]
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
