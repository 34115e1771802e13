source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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
# input, at most four; the legalization and routing below take them in. A late leaf is only reported,
# since bringing it forward is a change at the tree stage.
set ::port_clock_estimate 0
source flow/cts_ports.tcl
lassign [port_leaves clk {hdr_valid hdr_data[*] rep_ready} {hdr_ready rep_valid rep_data[*]}] port_leaf_pins port_target
set port_delays [delay_early_leaves $port_leaf_pins $port_target 20 4 eco_port_clock_delay]
set late_leaves 0
dict for {leaf leaf_pins} $port_leaf_pins {
  set offset [leaf_offset $leaf_pins $port_target]
  if {$offset > 20} {
    puts [format "ECO PORT CLOCKS late leaf %s: %d port registers %+.1f ps from the mean" $leaf [llength $leaf_pins] $offset]
    incr late_leaves
  }
}
puts "ECO PORT CLOCKS $port_delays delay buffers added, $late_leaves leaves late by more than 20 ps"
# Slew first: a long wire left behind by hold repair at global route gave one header register a
# 335 ps input slew and 80 ps of setup time at global route (run record "Clock tree: port registers
# and the mean arrival", run E).
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2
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

# Every net on a new, resized or moved cell loses its wires and is routed again.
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
