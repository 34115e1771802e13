source scripts/check_setup.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set block [load_timing $corner]
set_propagated_clock [all_clocks]

# CLOCK PINS
set clock_pin {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# Insertion delay is taken midway between the early and late arrival of the rising edge.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Timing paths give the registers at the far end, because OpenSTA has no fan-in or fan-out query.
proc register_pins {side points} {
  set found {}
  set ends {}
  foreach path [find_timing_paths {*}$side $points -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 16 -unique_paths_to_endpoint] {
    lappend ends [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
  }
  foreach point $ends {
    set cell [get_full_name [get_cells -of_objects $point]]
    if {[dict exists $::clock_pin $cell]} {
      dict set found $cell [dict get $::clock_pin $cell]
    }
  }
  return [dict values $found]
}

proc summary {pins} {
  set times {}
  foreach pin $pins {
    set time [insertion $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# PORT REGISTERS
say "clock insertion at $corner, parasitics $::parasitics, times in ps"
say [format "%-13s %-9s %9s %8s %8s %8s %8s" "port path" clock registers min mean max skew]
set port_groups {
  hdr in {hdr_valid hdr_data[*]}
  hdr out {hdr_ready}
  rep in {rep_ready}
  rep out {rep_valid rep_data[*]}
  reg in {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg out {reg_ack reg_rdata[*]}
}
foreach {group direction ports} $port_groups {
  set ports [get_ports $ports]
  if {$direction eq "in"} {
    set pins [register_pins -from $ports]
  } else {
    set pins [register_pins -to $ports]
  }
  set figures [summary $pins]
  if {$figures eq ""} {
    result FAIL "no clocked register on the $group $direction paths"
  }
  lassign $figures count low mean high skew
  set clocks [lsort -unique [lmap pin $pins {get_name [lindex [get_property $pin clocks] 0]}]]
  say [format "%-13s %-9s %9d %8.1f %8.1f %8.1f %8.1f" "$group $direction" [join $clocks ,] \
         $count $low $mean $high $skew]
}

# MACRO CLOCKS
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 16} {
  result FAIL "[llength $macros] fakeram macros, expected 16"
}
set macro_pins [get_pins -of_objects $macros -filter "name == clk"]
lassign [summary $macro_pins] count low mean high skew
say [format "%-13s %-9s %9d %8.1f %8.1f %8.1f %8.1f" "macros" clk $count $low $mean $high $skew]

# Each macro should be clocked 40 to 50 ps ahead of the registers that launch its inputs, and never after them.
say ""
# The worst setup and hold slack at the macro's inputs and on the paths from its outputs stand beside it.
proc worst_slack {values} {
  set numbers [lsearch -all -inline -not -regexp $values {[^-0-9.eE+]}]
  if {[llength $numbers] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$numbers]
}

say [format "%-30s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" launch offset offset setup hold setup hold]
say [format "%-30s %8s %8s %8s %8s %8s %8s %8s %8s  %s" macro clock earliest earliest mean "in" "in" "out" "out" "earliest launching register"]
set late {}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock [insertion [get_pins $name/clk]]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set launchers [register_pins -to $inputs]
  set launch [summary $launchers]
  if {$clock eq "" || $launch eq ""} {
    result FAIL "no clock arrival at $name or at its launching registers"
  }
  lassign $launch count earliest mean
  foreach pin $launchers {
    if {[insertion $pin] == $earliest} {
      set first [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set offset [expr {$earliest - $clock}]
  set slacks {}
  foreach delay {max min} {
    lappend slacks [worst_slack [lmap pin $inputs {get_property $pin slack_$delay}]]
  }
  foreach delay {max min} {
    lappend slacks [worst_slack [lmap path [find_timing_paths -from $macro -path_delay $delay -group_path_count 1] {
      get_property $path slack}]]
  }
  if {[lsearch -exact $slacks ""] >= 0} {
    result FAIL "no setup or hold slack at the inputs or outputs of $name"
  }
  say [format "%-30s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $name $clock $earliest $offset \
    [expr {$mean - $clock}] {*}$slacks $first]
  if {$offset < 0} {
    lappend late [format "%s %.1f ps" $name [expr {-$offset}]]
  }
}

# CLOCK ENTRY
# A timing model lumps a clock pin's load at the top's driver, so each clock port must drive one cell
# over a short wire (run L: 14.7 fF along 107 um of wire to two tree roots put the model's clock about
# 5 ps late at SS). The limit of 10 um keeps the wire under 1 fF.
set entry_limit 10.0
set entry_faults {}
say ""
say [format "%-9s %6s %10s %9s %9s %9s  %s" port loads "wire um" "pin fF" "wire fF" "total fF" "first cell"]
foreach port {clk mgmt_clk} {
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
  tee -variable wire_text -quiet [list report_wire_length -net $port -detailed_route]
  with_output_to_variable net_text [list report_net -digits 2 $port]
  # capacitances are given as a range over rise and fall, and the larger is kept
  set capacitance {}
  foreach kind {Pin Wire Total} {
    if {[regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $net_text -> low - high]} {
      lappend capacitance [expr {$high eq "" ? $low : $high}]
    }
  }
  if {![regexp {wire length: ([0-9.]+)um} $wire_text -> length] || [llength $capacitance] != 3} {
    result FAIL "no wire length or capacitance for $port"
  }
  lassign $capacitance pin_cap wire_cap total_cap
  set first [join [lmap pin $loads {get_full_name $pin}] ", "]
  say [format "%-9s %6d %10.2f %9.2f %9.2f %9.2f  %s" $port [llength $loads] $length $pin_cap $wire_cap $total_cap $first]
  if {[llength $loads] != 1 || $length > $entry_limit} {
    lappend entry_faults [format "%s drives %d cells over %.1f um" $port [llength $loads] $length]
  }
}

# VERDICT
if {[llength $entry_faults] > 0} {
  result FAIL "clock entry: [join $entry_faults {, }]"
}
if {!$::tree_built} {
  result FAIL "no clock tree, [unbuffered_clock_pins $block] clock pins hang on the clock ports"
}
if {[llength $late] > 0} {
  result FAIL "[llength $late] macros clocked after a launching register, [lindex $late 0] late"
}
result PASS "every macro clocked ahead of its launching registers"
