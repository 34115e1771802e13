# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, traced back through clock gates, buffers and inverters.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A first synchronizer stage is a flop whose D input is launched, within a few gates, by a flop of the other domain.
proc is_first_stage {inst domains} {
  set own [dict get $domains [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domains [$driver getName]]} {
          if {[dict get $domains [$driver getName]] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# SCAN FLOPS BY DOMAIN
set block [ord::get_db_block]
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  dict set domains [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}

# CHAIN ORDER
# Core flops are cut into seven slices of equal count from west to east, management flops form chain 7.
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set mgmt_flops {}
foreach inst $scan_flops {
  set domain [dict get $domains [$inst getName]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {$domain eq "clk"} {
    lappend core_flops $entry
  } elseif {$domain eq "mgmt_clk"} {
    lappend mgmt_flops $entry
  } else {
    utl::error FLW 910 "Scan flop [$inst getName] has no clock port behind it (found '$domain')."
  }
}
set core_flops [lsort -integer -index 1 $core_flops]
set slice [expr {int(ceil([llength $core_flops] / 7.0))}]
set groups {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend groups [lrange $core_flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
}
lappend groups $mgmt_flops

# CHAIN ENDS
# A chain's first and last flops are port registers, and the slices lie up to 200 um from the scan ports
# in the middle third, where the clock comes up to 50 ps after the mean (run H: hold and port skew misses
# at scan_in[3] and scan_in[4]). Each chain therefore starts and ends at the ungated flop nearest its
# port, whose leaf the tree stage sets to the mean arrival. The rest of its slice runs out and back.
proc is_ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc nearest_flop {candidates place taken} {
  lassign $place port_x port_y
  set best ""
  foreach entry $candidates {
    lassign $entry inst x y
    if {[dict exists $taken [$inst getName]]} continue
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

set ends {}
set taken {}
foreach chain {0 1 2 3 4 5 6 7} {
  set pool [expr {$chain == 7 ? $mgmt_flops : $core_flops}]
  set candidates [lsearch -all -inline -not -exact -index 0 [lmap entry $pool {
    expr {[is_ungated [lindex $entry 0]] ? $entry : [list skip]}}] skip]
  if {[llength $candidates] == 0} {
    utl::error FLW 911 "Chain $chain has no ungated flop to start or end on."
  }
  set first [nearest_flop $candidates [port_place "scan_in\[$chain\]"] $taken]
  dict set taken [$first getName] 1
  set finals [lmap entry $candidates {
    expr {[is_first_stage [lindex $entry 0] $domains] ? [list skip] : $entry}}]
  set last [nearest_flop [lsearch -all -inline -not -exact -index 0 $finals skip] [port_place "scan_out\[$chain\]"] $taken]
  dict set taken [$last getName] 1
  dict set ends $chain [list $first $last]
  puts [format "SCAN chain %d ends: %s at (%.1f, %.1f) um, %s at (%.1f, %.1f) um" $chain \
    [$first getName] {*}[lmap value [$first getLocation] {expr {double($value) / $dbu}}] \
    [$last getName] {*}[lmap value [$last getLocation] {expr {double($value) / $dbu}}]]
}

# Between its ends, a chain runs up and down columns 5 um wide: out from the column nearest its ports on
# every other column, and back on the rest, so that neighbouring flops follow each other. The flops of one
# clock gate go as one unit, at their centre, so that a shift passes from gate to gate only once each:
# stitched flop by flop, the clock skew between gated branches cost 2,185 hold buffers at the tree stage
# of run H, most of them on scan inputs.
proc column_order {entries column pin_x} {
  set members {}
  foreach entry $entries {
    lassign $entry item x y
    dict lappend members [expr {$x / $column}] [list $item $y]
  }
  set columns [lsort -integer [dict keys $members]]
  if {abs([lindex $columns end] * $column - $pin_x) < abs([lindex $columns 0] * $column - $pin_x)} {
    set columns [lreverse $columns]
  }
  set out {}
  set back {}
  foreach {outward inward} $columns {
    lappend out $outward
    if {$inward ne ""} {
      set back [linsert $back 0 $inward]
    }
  }
  set order {}
  set position 0
  foreach index [concat $out $back] {
    set direction [expr {$position % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $members $index]] {
      lappend order [lindex $entry 0]
    }
    incr position
  }
  return $order
}

set column [expr {5 * $dbu}]
set chains {}
foreach group $groups chain {0 1 2 3 4 5 6 7} {
  lassign [dict get $ends $chain] first last
  set pin_x [lindex [port_place "scan_out\[$chain\]"] 0]
  set units {}
  set gated {}
  foreach entry $group {
    lassign $entry inst x y
    if {[dict exists $taken [$inst getName]]} continue
    if {[is_ungated $inst]} {
      lappend units [list [list $entry] $x $y]
    } else {
      dict lappend gated [[[$inst findITerm CLK] getNet] getName] $entry
    }
  }
  dict for {clock_net entries} $gated {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    lappend units [list $entries $x $y]
  }
  set flops [list $first]
  foreach entries [column_order $units $column $pin_x] {
    foreach inst [column_order $entries $column $pin_x] {
      lappend flops $inst
    }
  }
  lappend flops $last
  lappend chains $flops
  puts "SCAN chain $chain: [llength $units] units, [dict size $gated] of them clock gates"
}

# STITCHING
# Port buffering is over by now, so each scan port gets its own buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach flops $chains chain {0 1 2 3 4 5 6 7} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[[lindex [$scan_in getBPins] 0] getBBox] xMin] [expr {[[$block getCoreArea] yMax] - $dbu}]
  $buffer setPlacementStatus PLACED
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[[lindex [$scan_out getBPins] 0] getBBox] xMin] [expr {[[$block getCoreArea] yMax] - $dbu}]
  $buffer setPlacementStatus PLACED
  puts "SCAN chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# The ties that held scan_out low now drive nothing.
eliminate_dead_logic
