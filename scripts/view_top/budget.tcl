set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set view $::env(VIEW)
set views $::env(VIEWS)
set suffix [string tolower $corner]

# MODEL VIEW
if {$view eq "model"} {
  read_liberty -max $views/mvpn_disp_$suffix.lib
  read_liberty -min $views/mvpn_disp_${suffix}_early.lib
  read_verilog scripts/view_top/model_wrapper.v
  link_design model_wrapper
  set model_pins {}
  foreach pin [get_pins u_disp/*] {
    lappend model_pins [get_property $pin lib_pin_name]
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $model_pins} {
      error "wrapper port [get_full_name $port] has no pin on the model"
    }
  }
  read_sdc $views/mvpn_disp_model_$suffix.sdc
}

# FLAT VIEW
if {$view eq "flat"} {
  foreach vt {R L SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/mvpn_disp.v
  link_design mvpn_disp
  read_spef $views/mvpn_disp_$suffix.spef
  read_sdc $views/mvpn_disp.sdc
}

# PIN SLEWS
# The slews that the models were written for (clock and data, ps).
lassign [dict get {SS {12 20} FF {7 10}} $corner] clock_slew data_slew
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set_input_transition $clock_slew $clock_ports
set_input_transition $data_slew [all_inputs -no_clocks]

# PORT SLACK
# The worst path of every path group counts, so a reset bound or a gate bound is compared as well.
# Each search frees the paths of the one before, so a path's slack is read at once.
proc worst_slack {direction port delay} {
  set worst ""
  foreach path [find_timing_paths $direction $port -path_delay $delay] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set report [open $::env(REPORT) w]
puts $report "view $view corner $corner"
foreach port [all_inputs -no_clocks] {
  puts $report "port [get_full_name $port] input [worst_slack -from $port max] [worst_slack -from $port min]"
}
foreach port [all_outputs] {
  puts $report "port [get_full_name $port] output [worst_slack -to $port max] [worst_slack -to $port min]"
}
puts $report "end"
close $report
