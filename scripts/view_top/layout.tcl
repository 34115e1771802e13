set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(WORK)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEWS)/mvpn_disp.lef
foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
  lassign [split $group _] kind date
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_RVT_SS_nldm_${date}.lib*]
}
read_liberty $::env(VIEWS)/mvpn_disp_ss.lib

# DESIGN
read_verilog $work/view_top.v
link_design view_top
read_sdc scripts/view_top/view_top.sdc
source $platform/setRC.tcl

# FLOORPLAN
# Offsets are whole multiples of 2.16 um, where the rows and the M4 and M5 tracks of the top and
# of the block coincide, so that the block's pins stay on the top's tracks.
proc grid {value} {
  return [expr {2.16 * ceil($value / 2.16 - 1e-9)}]
}
set reach [dict create \
  hdr_valid $::env(HEADER_REACH) hdr_data $::env(HEADER_REACH) hdr_ready $::env(HEADER_READY_REACH) \
  rep_valid $::env(REPLICATION_REACH) rep_data $::env(REPLICATION_REACH) rep_ready $::env(REPLICATION_READY_REACH)]
set header_reach [expr {max($::env(HEADER_REACH), $::env(HEADER_READY_REACH))}]
set replication_reach [expr {max($::env(REPLICATION_REACH), $::env(REPLICATION_READY_REACH))}]
set block_x [grid [expr {$header_reach + 6}]]
set block_y 2.16
set die_width [grid [expr {$block_x + 388.098 + $replication_reach + 6}]]
set die_height [grid [expr {$block_y + 114.21 + 10}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BLOCK
place_inst -name u_disp -origin [list $block_x $block_y] -orientation R0 -status FIRM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set disp [$block findInst u_disp]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# LINK REGISTERS AND REPEATERS
# Each link register stands level with its block pin at the reach of its port, and repeaters
# split the wire into equal segments of at most the pitch. insert_buffer puts the new buffer
# next to the loads and keeps the original net there, so the repeaters go in from the driver on.
set repeater_pitch $::env(REPEATER_PITCH)
set repeater BUFx4_ASAP7_75t_R
set link_registers 0
set repeaters 0
set register_column [dict create]
foreach iterm [$disp getITerms] {
  set pin [[$iterm getMTerm] getName]
  set bus [lindex [split $pin {[}] 0]
  if {![dict exists $reach $bus]} {
    continue
  }
  set direction [expr {[string match hdr_* $bus] ? -1 : 1}]
  set distance [dict get $reach $bus]
  set net [$iterm getNet]
  set register ""
  foreach other [$net getITerms] {
    if {[$other getInst] ne $disp} {
      set register [$other getInst]
    }
  }
  if {$register eq "" || [[$register getMaster] getName] ne "DFFHQx4_ASAP7_75t_R"} {
    error "no link register on u_disp/$pin"
  }
  lassign [pin_centre $iterm] pin_x pin_y
  set register_x [expr {$pin_x + $direction * $distance}]
  place_inst -name [$register getName] -location [list $register_x $pin_y] -status PLACED
  dict set register_column [$register getName] $distance
  incr link_registers

  # A port repeater stands 2 um from the pin, so that the block sees the small load and the strong
  # driver that its own constraints assume, and the rest split the remaining wire evenly.
  set port_x [expr {$pin_x + $direction * 2}]
  set count [expr {int(ceil(($distance - 2.0) / $repeater_pitch - 1e-9))}]
  set positions {}
  for {set index 1} {$index < $count} {incr index} {
    lappend positions [expr {$register_x + ($port_x - $register_x) * $index / $count}]
  }
  lappend positions $port_x
  if {![$iterm isInputSignal]} {
    set positions [lreverse $positions]
  }
  set base [string map {[ _ ] ""} $pin]
  foreach x $positions {
    insert_buffer -buffer_cell $repeater -net [$net getName] -location [list $x $pin_y] \
      -buffer_name ${base}_repeater -net_name ${base}_segment
    incr repeaters
  }
}
puts "link registers $link_registers, repeaters $repeaters"

# TIE CELLS
# Each tie cell sits just above the block pin that it holds.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
    continue
  }
  foreach other [[[$inst findITerm L] getNet] getITerms] {
    if {[$other getInst] eq $disp} {
      lassign [pin_centre $other] pin_x pin_y
      place_inst -name [$inst getName] -location [list $pin_x [expr {$pin_y + 1}]] -status PLACED
    }
  }
}

# PINS
set_io_pin_constraint -pin_names {parser_valid parser_data* parser_ready} -region left:*
set_io_pin_constraint -pin_names {fabric_valid fabric_data* fabric_ready} -region right:*
set_io_pin_constraint -pin_names {rst_n mgmt_clk mgmt_rst_n} -region top:*
lassign [pin_centre [$disp findITerm clk]] clock_x clock_y
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# LEGALIZATION
detailed_placement
check_placement -verbose

# CLOCK TREE
# The tree is built by hand. In this 900 um strip the stock tree builder hung leaf buffers on 250 um
# wires and delayed the block's branch instead of the registers'. Here a root at the clock port
# feeds the block's pin and one trunk along the north channel to each side, where a driver in the
# middle of the register column feeds a leaf buffer for every 24 registers.
set db [ord::get_db]
set trunk_pitch 60
set leaf_size 24
set channel_y [expr {$block_y + 114.21 + 4}]

proc add_buffer {master name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Buffers from (x0, y0) towards (x1, y1), at most the trunk pitch apart and none at the start.
proc add_trunk {prefix x0 y0 x1 y1 input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::trunk_pitch - 1e-9))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set net [output_net [add_buffer BUFx12f_ASAP7_75t_R ${prefix}_$index $x $y $net]]
  }
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set root [add_buffer BUFx24_ASAP7_75t_R clock_root $clock_x [expr {$channel_y + 2}] $clock_net]
set block_head [add_buffer BUFx12f_ASAP7_75t_R clock_block $clock_x $channel_y [output_net $root]]
move_load [$disp findITerm clk] [output_net $block_head]
set register_head [add_buffer BUFx24_ASAP7_75t_R clock_registers [expr {$clock_x + 2}] [expr {$channel_y + 2}] \
  [output_net $root]]

# A side's registers stand in columns, one for each reach. The trunk ends at the largest one,
# whose driver feeds the leaves of every column on that side.
set sides {west {} east {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFHQx4_ASAP7_75t_R"} {
    lassign [$inst getLocation] x y
    dict lappend sides [expr {$x < [lindex [$disp getLocation] 0] ? "west" : "east"}] \
      [list [expr {double($y) / $dbu}] [expr {double($x) / $dbu}] $inst]
  }
}
foreach side {west east} {
  set columns [dict create]
  foreach entry [dict get $sides $side] {
    dict lappend columns [dict get $register_column [[lindex $entry 2] getName]] $entry
  }
  set main ""
  dict for {x registers} $columns {
    if {$main eq "" || [llength $registers] > [llength [dict get $columns $main]]} {
      set main $x
    }
  }
  set registers [lsort -real -index 0 [dict get $columns $main]]
  set column_x [expr {[lindex $registers 0 1] + 2}]
  set middle [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2}]
  set trunk [add_trunk clock_${side}_trunk $clock_x $channel_y $column_x $middle [output_net $register_head]]
  set driver [add_buffer BUFx16f_ASAP7_75t_R clock_${side}_column [expr {$column_x + 2}] $middle $trunk]
  set leaf_count 0
  dict for {x registers} $columns {
    set registers [lsort -real -index 0 $registers]
    for {set first 0} {$first < [llength $registers]} {incr first $leaf_size} {
      set group [lrange $registers $first [expr {$first + $leaf_size - 1}]]
      set sum 0
      foreach entry $group {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      set leaf [add_buffer BUFx8_ASAP7_75t_R clock_${side}_leaf_[incr leaf_count] \
        [expr {[lindex $group 0 1] + 2}] [expr {$sum / [llength $group]}] [output_net $driver]]
      foreach entry $group {
        move_load [[lindex $entry 2] findITerm CLK] [output_net $leaf]
      }
    }
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clock net still has [llength [$clock_net getITerms]] loads besides the root"
}
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# The links and the tree run on M4 to M7 as the block's own buses do, so M2 and M3 keep
# little room for anything but pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.9

# BALANCE
# The registers are clocked with the block's mean register, the reference pin of its hand-off
# constraints, whose late arrival behind the block's clock pin was measured in the block's own
# netlist at SS. The two sides are first brought level with each other, then with the block,
# by delay buffers at the head of whichever branch is early.
set channel [open $work/block_latency.txt]
set block_latency [string trim [read $channel]]
close $channel

proc sta_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

# Mean late arrival at each side's registers, and at the block's pin, read at its driver a micron away.
# Arrivals are taken on a fresh global route: the placement estimate made the trunks 50 ps slow.
proc arrivals {} {
  global_route
  estimate_parasitics -global_routing
  set sums {west 0 east 0}
  set counts {west 0 east 0}
  set block_x [lindex [$::disp getLocation] 0]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "DFFHQx4_ASAP7_75t_R"} {
      set side [expr {[lindex [$inst getLocation] 0] < $block_x ? "west" : "east"}]
      dict set sums $side [expr {[dict get $sums $side] + [get_property [sta_pin $inst CLK] arrival_max_rise]}]
      dict incr counts $side
    }
  }
  return [list [expr {[dict get $sums west] / [dict get $counts west]}] \
               [expr {[dict get $sums east] / [dict get $counts east]}] \
               [get_property [sta_pin $::block_head Y] arrival_max_rise]]
}

proc add_delay {head} {
  lassign [$head getLocation] x y
  set delay [add_buffer BUFx4_ASAP7_75t_R clock_delay_[incr ::delays] [expr {double($x) / $::dbu - 1}] \
    [expr {double($y) / $::dbu}] [[$head findITerm A] getNet]]
  move_load [$head findITerm A] [output_net $delay]
  return $delay
}

proc remove_delay {head delay} {
  move_load [$head findITerm A] [[$delay findITerm A] getNet]
  odb::dbNet_destroy [output_net $delay]
  odb::dbInst_destroy $delay
  incr ::delays -1
}

# Delay buffers go before the first head while the gap is negative, before the second while it is
# positive, until the gap is within 10 ps or changes sign. The last one then takes the size, or is
# taken out, whichever leaves the smallest gap.
proc balance {gap_script negative_head positive_head} {
  set gap [uplevel #0 $gap_script]
  while {abs($gap) > 10 && $::delays < 60} {
    set head [expr {$gap > 0 ? $positive_head : $negative_head}]
    set delay [add_delay $head]
    set previous $gap
    set gap [uplevel #0 $gap_script]
    if {($previous > 0) == ($gap > 0)} {
      continue
    }
    set best [list none $previous]
    foreach size {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
      $delay swapMaster [$::db findMaster $size]
      set gap [uplevel #0 $gap_script]
      if {abs($gap) < abs([lindex $best 1])} {
        set best [list $size $gap]
      }
    }
    if {[lindex $best 0] eq "none"} {
      remove_delay $head $delay
    } else {
      $delay swapMaster [$::db findMaster [lindex $best 0]]
    }
    return [uplevel #0 $gap_script]
  }
  return $gap
}

set delays 0
set west_head [$block findInst clock_west_trunk_1]
set east_head [$block findInst clock_east_trunk_1]
lassign [arrivals] west east block_arrival
puts [format "clock balance: block latency %.1f ps, west registers %.1f ps and east %.1f ps after the block's mean" \
  $block_latency [expr {$west - $block_arrival - $block_latency}] [expr {$east - $block_arrival - $block_latency}]]
set side_gap [balance {lassign [arrivals] west east; expr {$west - $east}} $west_head $east_head]
set gap [balance {lassign [arrivals] west east block_arrival; expr {($west + $east) / 2 - $block_arrival - $block_latency}} \
  $register_head $block_head]
puts [format "clock balance: %d delay buffers, registers %.1f ps after the block's mean, west %.1f ps after east" \
  $delays $gap $side_gap]
detailed_placement
check_placement -verbose

# ROUTING
global_route -verbose

# PARASITICS
# Taken from the global route, because detailed routing of a trial of this strip took 13 minutes.
# Both views read the same file, so the comparison does not depend on it.
estimate_parasitics -global_routing -spef_file $work/view_top.spef
write_verilog $work/view_top_final.v
write_db $work/view_top.odb
