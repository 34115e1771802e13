# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_heights 0
set column_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    incr macro_heights [$master getHeight]
    set column_height [expr {max($column_height, [$master getHeight])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ROW GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The strip is sized for the planned utilization, but never narrower than the bank row: the header zone,
# the macro pairs with their channels, the RPF gap and the output zone.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set planned_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]
set columns [expr {double($macro_heights) / $column_height}]
set row_width [expr {$::env(FLOORPLAN_WEST_ZONE) + $columns * $macro_width + $columns / 2 * $::env(MACRO_CHANNEL) \
  + $::env(FLOORPLAN_RPF_GAP) + $::env(FLOORPLAN_EAST_ZONE)}]
set core_width [expr {ceil(max($planned_width, $row_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

set actual [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, planned width %.3f um, bank row %.3f um" \
  $cell_area $macro_area $planned_width $row_width]
puts [format "OUTLINE core %.3f x %.3f um (%.0f um2, %.2f:1), die %s, utilization %.1f%% (planned %s%%)" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  $::env(DIE_AREA) $actual $::env(FLOORPLAN_UTILIZATION)]
if {$planned_width < $row_width} {
  utl::warn FLW 904 [format "The bank row sets the outline: utilization is %.1f%%, not the planned %s%%." \
    $actual $::env(FLOORPLAN_UTILIZATION)]
}

# The floorplan's timing repair runs before any stage sets the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)
