source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_common.tcl
# EXTRACTED PARASITICS
# From flow/eco_extract.tcl: extracting here would drop the router's patches from the kept wires.
eco_load_design 5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
# A run script gets no dont-use list from the flow: without it, the first repair took HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

source flow/eco_slew.tcl
report_eco before

# PLACEMENT BEFORE THE EDIT
set block [ord::get_db_block]
set before [eco_snapshot]

# REPAIR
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
# Load pins first: the threshold is the library's slew limit (320 ps) less the flow's slew margin.
set load_slew_threshold [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
split_slow_loads $load_slew_threshold BUFx6f_ASAP7_75t_L eco_slew
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
eco_legalize $before
set touched [eco_touched_nets $before]
puts "ECO [dict size $touched] nets changed"
global_route -end_incremental

# ROUTING AND FILL
# With nothing changed, the routed wires stay as they are. Otherwise every signal wire is destroyed and
# detailed routing starts again from the guides, which the incremental global route has brought up to
# date: routing only the changed nets among the kept wires stopped three times on DRT-1231 in run H (see
# eco_detailed_route), and a route from the guides takes in pins by their access points only.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_detailed_route 5_4_eco
} else {
  puts "ECO nothing changed, routing kept"
}
eco_finish 5_4_eco after
