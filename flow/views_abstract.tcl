# The committed SDC is read afresh, because the flow's copy already holds reference pins that OpenSTA
# can't replace.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# HAND-OFF SDC
# The committed functional SDC as this layout resolves it, without any driving cell. A timing model
# counts the cell into every arc of its port, on a clock port some 25 ps, so the top would read hold
# too good. The model session sets the pins' slews instead.
# The flow leaves scan_en free, the hand-off holds it low as the functional mode does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source constraints/mvpn_disp_func.sdc
set resolved $::env(VIEWS_DIR)/mvpn_disp_resolved.sdc
write_sdc -no_timestamp $resolved
set input [open $resolved]
set output [open $::env(VIEWS_DIR)/mvpn_disp.sdc w]
puts $output "# Written by flow/views_abstract.tcl from constraints/mvpn_disp_func.sdc and the final layout."
set dropped 0
foreach line [split [read $input] \n] {
  if {[string match "set_driving_cell*" $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $resolved
if {$dropped != [llength [all_inputs]]} {
  utl::error FLW 930 "Found a driving cell on $dropped of [llength [all_inputs]] inputs."
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mvpn_disp.lef
