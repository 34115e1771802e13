set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set view $::env(VIEW)
set work $::env(WORK)
set views $::env(VIEWS)
set suffix [string tolower $corner]

# LIBRARIES
foreach vt {R L SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}

# NETLISTS
if {$view eq "model"} {
  # The late model's clock-to-output arcs are the latest paths, the early model's the earliest.
  read_liberty -max $views/mvpn_disp_$suffix.lib
  read_liberty -min $views/mvpn_disp_${suffix}_early.lib
} else {
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/mvpn_disp.v
}
read_verilog $work/view_top_final.v
link_design view_top

# PARASITICS
read_spef $work/view_top.spef
if {$view eq "flat"} {
  read_spef -path u_disp $views/mvpn_disp_$suffix.spef
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc scripts/view_top/view_top.sdc

# PORTS
# The top netlist is the same in both views, so each block pin is timed through the top's own
# cell on its net: the driver of a block input, the load of a block output. Slack is taken from
# the worst path, because OpenSTA's pin slack property read up to 95 ps off for hold in the flat view.
# Each search frees the paths of the one before, so a path's figures are read at once.
proc worst_slack {pin delay} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.2f [get_property $path slack]]
}

# OUTSIDE TIME
# In the flat view the time that a link spends outside the block is measured as the block's own
# constraints count it: from the register at the block's mean clock arrival, the reference pin of
# the hand-off constraints, to the first cell inside (inputs), or from the last cell inside to the
# top's required time (outputs).
set reference ""
if {$view eq "flat"} {
  set channel [open $views/mvpn_disp.sdc]
  set found [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> reference]
  close $channel
  if {!$found} {
    error "no reference pin in $views/mvpn_disp.sdc"
  }
  set reference [get_pins -quiet [string map {[ \\[ ] \\]} u_disp/$reference]]
  if {[llength $reference] != 1} {
    error "reference pin not found in the flat netlist"
  }
  # Arrival properties crash OpenSTA before the first timing update, so the worst slack comes first.
  report_worst_slack -max
  set reference_late [get_property $reference arrival_max_rise]
  set reference_early [get_property $reference arrival_min_rise]
}

proc outside_time {pin direction} {
  if {$::reference eq ""} {
    return -
  }
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  if {$path eq ""} {
    return -
  }
  set inside {}
  foreach point [get_property $path points] {
    if {[string match u_disp/* [get_full_name [get_property $point pin]]]} {
      lappend inside [get_property $point arrival]
    }
  }
  if {$direction eq "input"} {
    return [format %.2f [expr {[lindex $inside 0] - $::reference_late}]]
  }
  set required [expr {[lindex $inside end] + [get_property $path slack]}]
  set capture [expr {[get_property [get_clocks clk] period] - 27 + $::reference_early}]
  return [format %.2f [expr {$capture - $required}]]
}

set report [open $::env(REPORT) w]
puts $report "view $view corner $corner"
foreach port [get_pins u_disp/*] {
  set name [get_property $port lib_pin_name]
  if {![string match hdr_* $name] && ![string match rep_* $name]} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "output" : "input"}]
  set top_pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {![string match u_disp/* [get_full_name $pin]] && [get_property $pin direction] eq $side} {
      lappend top_pins $pin
    }
  }
  if {[llength $top_pins] != 1} {
    puts $report "port $name error [llength $top_pins] top pins"
    continue
  }
  set pin [lindex $top_pins 0]
  puts $report "port $name [worst_slack $pin max] [worst_slack $pin min] [outside_time $pin $direction] [get_full_name $pin]"
}
puts $report "end"
close $report
