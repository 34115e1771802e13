source scripts/check_setup.tcl
set block [load_database]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill and decap cells are left out, tap and tie cells count.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$unplaced > 0} {
  result FAIL "$unplaced instances are not placed"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  result FAIL "no core area in $::env(ODB)"
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]

say [format "%-16s %10s %10s %8s" outline "width um" "height um" aspect]
say [format "%-16s %10.2f %10.2f %8.3f" die $die_width $die_height [expr {$die_width / $die_height}]]
say [format "%-16s %10.2f %10.2f %8.3f" core $core_width $core_height $aspect]
say [format "%-16s %10.0f" "cells um2" $cell_area]
say [format "%-16s %10.0f" "macros um2" $macro_area]
say [format "%-16s %10.0f" "core um2" $core_area]

# The core must stay the 3.5:1 strip, and what sits in it must fit.
set figure [format "%.1f%% of a %.1f x %.1f um core (aspect %.2f)" $utilization $core_width $core_height $aspect]
if {abs($aspect / 3.5 - 1.0) > 0.02 || $utilization >= 100.0} {
  result FAIL $figure
}
result PASS $figure
