source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# A run script gets no dont-use list from the flow: without it, the first repair took HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# From flow/eco_extract.tcl: extracting here would drop the router's patches from the kept wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc report_eco {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}
report_eco before

# PLACEMENT BEFORE THE EDIT
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Cells that the repair left alone are locked while new and resized cells are legalized, so only
# those move.
remove_fillers
global_route -start_incremental

# PORT REGISTER CLOCKS
# The tree stage set the port registers' leaves on estimated parasitics. Read again on the extracted
# ones, a leaf whose port registers come more than 20 ps before the mean at SS gets delay buffers at its
# input, at most four; one more than 20 ps after it tries a larger leaf buffer and a larger driver. The
# legalization and routing below take them in. A leaf still late is reported.
set ::port_clock_estimate 0
source flow/cts_ports.tcl
set port_inputs {hdr_valid hdr_data[*] rep_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set port_outputs {hdr_ready rep_valid rep_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
lassign [port_leaves clk $port_inputs $port_outputs] port_leaf_pins port_target
set port_delays [delay_early_leaves $port_leaf_pins $port_target 20 4 eco_port_clock_delay]
set port_swaps [speed_late_leaves $port_leaf_pins $port_target 20]
puts "ECO PORT CLOCKS $port_swaps larger buffers kept on late leaves"
set late_leaves 0
dict for {leaf leaf_pins} $port_leaf_pins {
  set offset [leaf_offset $leaf_pins $port_target]
  if {$offset > 20} {
    puts [format "ECO PORT CLOCKS late leaf %s: %d port registers %+.1f ps from the mean" $leaf [llength $leaf_pins] $offset]
    incr late_leaves
  }
}
puts "ECO PORT CLOCKS $port_delays delay buffers added, $late_leaves leaves late by more than 20 ps"

# CLOCK PIN SLEW
# The limit is 60 ps at TT. Run F's whole sign-off run found one register clock pin at 60.6 ps there,
# 69.6 ps at SS on the extracted parasitics, while every other register's stayed under 45 ps at SS. A
# register clock pin over 60 ps at SS gets its driver one size larger, up to BUFx24.
set clock_sizes {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set slew_swaps 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= 60} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set index [lsearch -exact $clock_sizes $master]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    puts [format "ECO CLOCK SLEW %s %.1f ps at SS, driver %s (%s) not resized" [get_full_name $pin] $slew [get_full_name $cell] $master]
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */[lindex $clock_sizes [expr {$index + 1}]]] 0]
  puts [format "ECO CLOCK SLEW %s %.1f ps at SS: %s %s to %s, now %.1f ps" [get_full_name $pin] $slew [get_full_name $cell] \
    $master [lindex $clock_sizes [expr {$index + 1}]] [get_property $pin slew_max]]
  incr slew_swaps
}
puts "ECO CLOCK SLEW $slew_swaps drivers resized"
# Slew first: a long wire left behind by hold repair at global route gave one header register a
# 335 ps input slew and 80 ps of setup time at global route (run record "Clock tree: port registers
# and the mean arrival", run E).
# Slew and capacitance with 20% margin: the routed wires that the sign-off extraction reads come out
# longer than this extraction's on a few nets (run H: 9 pins over at SS after a repair without margin).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO [dict size $touched] nets changed"
global_route -end_incremental

# ROUTING AND FILL
# With nothing changed, the routed wires stay as they are. Otherwise every signal wire is destroyed and
# detailed routing starts again from the guides, which the incremental global route has brought up to
# date. Routing only the changed nets among the kept wires stopped three times on DRT-1231, on the SE pin
# of a counter snapshot flop whose net the repair had not touched (run H). The session's pin access found
# an access point for every pin, the same one for that pin as the first route. The router raises the
# error for a worker that takes in a pin because a kept wire of its net touches the pin, and finds none
# of the pin's access points inside its box. A route from the guides takes in pins by their access points
# only. Destroying one stopped net's wires let the router go on, and stays as a guard.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    # The error carries only its id; the pin is named in the stage's log, which the flow writes as it runs.
    set log_text ""
    catch {
      set log_file [open $::env(LOG_DIR)/5_4_eco.log]
      set log_text [read $log_file]
      close $log_file
    }
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text]
    if {$attempt >= 5 || ![string match *DRT-1231* $message] || [llength $found] == 0} {
      error $message
    }
    set pin_name [lindex $found end]
    # (the log gives the database's own name, brackets escaped as findInst wants them)
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "ECO DRT-1231 on $pin_name: net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  puts "ECO nothing changed, routing kept"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE EDIT
# Extraction comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_eco after
