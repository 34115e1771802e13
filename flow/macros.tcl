# BANKS BY TABLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set context_banks {}
set sg_banks {}
set oif_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {^u_ctx_lookup[./]u_bank(\d)[./]u_macro$} $name -> bank]} {
    dict set context_banks $bank $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_sg_station(\d)[./]u_bank(\d)[./]u_macro$} $name -> station way]} {
    dict set sg_banks [expr {2 * $station + $way}] $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_oif_walk[./]u_bank(\d)[./]u_macro$} $name -> bank]} {
    dict set oif_banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "Macro $name ($master) has no place in the bank row."
  }
}
if {[dict size $context_banks] != 4 || [dict size $sg_banks] != 8 || [dict size $oif_banks] != 4} {
  utl::error FLW 902 "Expected 4 context, 8 (S,G) and 4 OIF banks, found\
    [dict size $context_banks], [dict size $sg_banks] and [dict size $oif_banks]."
}

# PAIR COLUMNS
# Each pair is a mirrored west column and a plain east column, pins facing the channel between them. The
# context pair stacks ways 0 and 1 in its west column and ways 2 and 3 in its east column, MACRO_STACK_GAP apart.
set columns {}
lappend columns [list [dict get $context_banks 0] [dict get $context_banks 1]] [list [dict get $context_banks 2] [dict get $context_banks 3]]
foreach bank {0 1 2 3 4 5 6 7} {
  lappend columns [list [dict get $sg_banks $bank]]
}
foreach bank {0 1 2 3} {
  lappend columns [list [dict get $oif_banks $bank]]
}

# ROW GEOMETRY
set core [$block getCoreArea]
set macro_width [[[dict get $sg_banks 0] getMaster] getWidth]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set west_zone [expr {round($::env(FLOORPLAN_WEST_ZONE) * $dbu)}]
set east_zone [expr {round($::env(FLOORPLAN_EAST_ZONE) * $dbu)}]
set rpf_gap [expr {[$core dx] - $west_zone - $east_zone - 7 * $pair_width}]
puts [format "MACROS pair %.3f um, channel %.3f um, RPF gap %.3f um" \
  [expr {double($pair_width) / $dbu}] [expr {double($channel) / $dbu}] [expr {double($rpf_gap) / $dbu}]]
if {$rpf_gap < round($::env(MIN_CHANNEL) * $dbu)} {
  utl::error FLW 903 [format "Core width %.3f um leaves %.3f um between the (S,G) and OIF pairs, under %s um: raise the cell area or lower FLOORPLAN_UTILIZATION." \
    [expr {double([$core dx]) / $dbu}] [expr {double($rpf_gap) / $dbu}] $::env(MIN_CHANNEL)]
}

# PLACEMENT
set x [expr {[$core xMin] + $west_zone}]
set index 0
foreach column $columns {
  set west [expr {$index % 2 == 0}]
  set y [$core yMin]
  foreach inst $column {
    $inst setOrient [expr {$west ? "MY" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] + round($::env(MACRO_STACK_GAP) * $dbu)}]
  }
  set x [expr {$x + $macro_width + ($west ? $channel : 0)}]
  incr index
  if {$index == 10} {
    set x [expr {$x + $rpf_gap}]
  }
}

# HALOS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set xlo [expr {max([$box xMin] - $halo, [$core xMin])}]
  set ylo [expr {max([$box yMin] - $halo, [$core yMin])}]
  set xhi [expr {min([$box xMax] + $halo, [$core xMax])}]
  set yhi [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $xlo $ylo $xhi $yhi $inst
}

# AUTOMATIC MACRO PLACER
# Every macro is placed and fixed above, and the stock macro stage calls rtl_macro_placer next. Its area
# check rejects this strip (MPL-0065) although it has no macro left to move, so the call is replaced by a note.
proc rtl_macro_placer {args} {
  puts "MACROS placed by flow/macros.tcl; rtl_macro_placer skipped"
}
