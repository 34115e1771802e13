source scripts/check_setup.tcl
set block [load_database]

# COUNT BY FLAVOUR
# Fill, decap and tap cells are left out, and so are the macros.
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    result FAIL "[$inst getName] is a [$master getName], of no known threshold voltage"
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  result FAIL "no standard cells in $::env(ODB)"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set limit 35.0
say [format "%-6s %7s %8s" flavour cells share]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  say [format "%-6s %7d %7.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
set figure [format "SLVT %.2f%% of %d cells (at most %.0f%%)" $share $total $limit]
if {$share > $limit} {
  result FAIL $figure
}
result PASS $figure
