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
# Each chain runs up and down columns 5 um wide, from the column farthest from its scan ports to the
# nearest, and ends going north, so neighbouring flops follow each other and the last one is near its port.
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

set column [expr {5 * $dbu}]
set chains {}
foreach group $groups chain {0 1 2 3 4 5 6 7} {
  set pin_x [[[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox] xCenter]
  set members {}
  foreach entry $group {
    lassign $entry inst x y
    dict lappend members [expr {$x / $column}] [list $inst $y]
  }
  set order [lsort -integer -decreasing -index 0 [lmap index [dict keys $members] \
    {list [expr {abs($index * $column + $column / 2 - $pin_x)}] $index}]]
  set flops {}
  set remaining [llength $order]
  foreach pair $order {
    incr remaining -1
    set direction [expr {$remaining % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $members [lindex $pair 1]]] {
      lappend flops [lindex $entry 0]
    }
  }
  while {[llength $flops] > 1 && [is_first_stage [lindex $flops end] $domains]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  lappend chains $flops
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
