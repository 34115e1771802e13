# ONE CORNER
# Each corner is written in a session of its own: with several loaded, the fast model takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set sdc $::env(VIEWS_DIR)/mvpn_disp.sdc
read_sdc $sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/mvpn_disp_$suffix.spef
read_spef $::env(VIEWS_DIR)/mvpn_disp_$suffix.spef

# PIN SLEWS
# Every arc is a scalar, so the model is written for the slews that the view check's top delivers at
# the pins (clock and data, ps). With one buffer at each clock pin the top's clock arrives sharper than at
# the two tree roots before it (run N's views: 11.6 ps at SS and 6.7 ps at FF, against 29 and 16 ps),
# and the SS model written for 29 ps had its block clock 7 ps late. TT lies between them, not measured.
lassign [dict get {SS {12 20} TT {9 13} FF {7 10}} $corner] clock_slew data_slew
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set data_inputs [all_inputs -no_clocks]
set_input_transition $clock_slew $clock_ports
set_input_transition $data_slew $data_inputs

# TIMING MODEL
# The model carries no source latency, which is the top's. It is written before the first timing
# update, because after one it keeps the delays of the port loads that it sets aside (28 ps on
# rep_data at SS).
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set written $::env(VIEWS_DIR)/mvpn_disp_${suffix}_written.lib
write_timing_model -library_name mvpn_disp_$suffix $written

# MODEL SDC
# The hand-off budgets count from the clock at one register's pin, which the model does not have, so
# the model SDC counts them from the clock pin. OpenSTA takes the late arrival at the reference pin for
# every -max budget and the early one for every -min budget, so setup at an output is captured by the
# late clock.
report_worst_slack -max
set channel [open $sdc]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set budget_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -max| -min)?)}
append budget_pattern { -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set reset_pattern {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]+)\}\] (\S+)$}
set kept {}
set budgets {}
set insertions {}
foreach line [split $text \n] {
  regsub -all {\s+} [string trim $line] " " line
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {![string match *-reference_pin* $line]} {
    # Constraints on internal cells, pins and library cells can't reach a model, and current_design
    # would name the block inside a top of another name.
    if {![regexp {get_(cells|pins|nets|lib_cells)|^current_design} $line] && $line ni $kept} {
      lappend kept $line
    }
    continue
  }
  if {![regexp $budget_pattern $line -> command value clock bounds reference port]} {
    utl::error FLW 932 "Can't count this budget from the clock pin: $line"
  }
  if {![dict exists $insertions $clock]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $reference]]
    set arriving {}
    foreach arrival [get_property -quiet $pin clocks] {
      lappend arriving [get_name $arrival]
    }
    if {[llength $pin] != 1 || $clock ni $arriving} {
      utl::error FLW 933 "Reference pin $reference of $clock not found in the $corner session."
    }
    set late [get_property $pin arrival_max_rise]
    dict set insertions $clock [list $reference $late [get_property $pin arrival_min_rise]]
  } elseif {[lindex [dict get $insertions $clock] 0] ne $reference} {
    utl::error FLW 934 "$clock has budgets against more than one reference pin."
  }
  if {$bounds eq ""} {
    set bounds {-max -min}
  }
  foreach bound $bounds {
    dict lappend budgets [list $command $clock $bound $value] $port
  }
}
if {[dict size $insertions] == 0} {
  utl::error FLW 936 "The hand-off SDC of $corner has no budget against a reference pin."
}

# A reset bound ignores clock latency, but the model's setup arc at the reset pin counts from the clock
# pin and so holds the insertion at the synchronizers. That insertion is taken from each bound, as the
# bound less the flat slack, the port's arrival and the written arc.
set setup_arcs {}
set type ""
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[string match setup_* $type] && [regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
    foreach arc [split $values ,] {
      set arc [string trim $arc]
      if {![dict exists $setup_arcs $pin_name] || $arc > [dict get $setup_arcs $pin_name]} {
        dict set setup_arcs $pin_name $arc
      }
    }
  }
}
close $channel
set resets {}
foreach line $kept {
  if {![regexp $reset_pattern $line -> port bound]} {
    continue
  }
  set pin [sta::find_pin $port]
  set slack [get_property $pin slack_max]
  if {![dict exists $setup_arcs $port] || abs($slack) > 1e6} {
    utl::error FLW 935 "No model arc or no flat path for the bound on $port."
  }
  set insertion [expr {$bound - $slack - [get_property $pin arrival_max_rise] - [dict get $setup_arcs $port]}]
  dict set resets $port [list $bound $insertion]
}

set channel [open $::env(VIEWS_DIR)/mvpn_disp_model_$suffix.sdc w]
puts $channel "# Generated by flow/views_model.tcl from mvpn_disp.sdc, for the $corner models mvpn_disp_$suffix.lib\
  and mvpn_disp_${suffix}_early.lib."
puts $channel "# Every budget counts from the clock at the block's clock pin. Constraints on internal cells are\
  left out."
puts $channel ""
puts $channel "# INSERTION DELAY"
puts $channel "# Arrival of each clock's rising edge at the register nearest the block's mean arrival, counted"
puts $channel "# from the clock pin, at $corner with the derates below and $clock_slew ps of slew at the clock pins."
puts $channel "# The late arrival is added to the -max input budgets and taken from the -max output budgets, the"
puts $channel "# early one likewise for -min."
dict for {clock insertion} $insertions {
  lassign $insertion reference late early
  puts $channel [format "# %s: late %.2f ps, early %.2f ps (%s in the netlist)" $clock $late $early $reference]
  puts $channel [format "set mvpn_disp_%s_late %.2f" $clock $late]
  puts $channel [format "set mvpn_disp_%s_early %.2f" $clock $early]
}
puts $channel ""
puts $channel "# CONSTRAINTS OF THE HAND-OFF SDC"
foreach line $kept {
  if {![regexp $reset_pattern $line -> port]} {
    puts $channel $line
    continue
  }
  lassign [dict get $resets $port] bound insertion
  puts $channel [format "# The model's setup arc at %s holds %.2f ps of clock insertion, which this bound ignores."\
    $port $insertion]
  puts $channel [format "set mvpn_disp_%s_insertion %.2f" $port $insertion]
  set bound "\[expr {$bound - \$mvpn_disp_${port}_insertion}\]"
  puts $channel "set_max_delay -ignore_clock_latency -from \[get_ports {$port}\] $bound"
}
puts $channel ""
puts $channel "# PORT BUDGETS"
dict for {key ports} $budgets {
  lassign $key command clock bound value
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set side [expr {$bound eq "-max" ? "late" : "early"}]
  set delay "\[expr {$value $sign \$mvpn_disp_${clock}_$side}\]"
  puts $channel "$command -clock \[get_clocks {$clock}\] $bound -add_delay $delay \\"
  set row "  \[get_ports {"
  foreach port $ports {
    if {[string length $row] + [string length $port] > 110} {
      puts $channel "$row \\"
      set row "   "
    }
    append row " $port"
  }
  puts $channel "$row}\]"
}
close $channel
puts "Model SDC of $corner: [llength [concat {*}[dict values $budgets]]] budgets counted from the clock pins,\
  [dict size $resets] reset bounds moved, [llength $kept] constraints kept."

# EARLY CLOCK TO OUTPUT
# The writer gives each output its latest arrival only, which a top would also use for hold. The early
# model moves each clock-to-output table by the earliest arrival less the latest, both without derates,
# because the top derates these arcs itself.
set derates {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
  }
}
close $channel
unset_timing_derate
report_worst_slack -max
set shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  foreach edge {rise fall} {
    set late [get_property $driver arrival_max_$edge]
    set early [get_property $driver arrival_min_$edge]
    if {abs($late) < 1e6 && abs($early) < 1e6} {
      dict set shifts $name,$edge [expr {$early - $late}]
    }
  }
}
# Changing the derates after a path search crashes OpenSTA, so they return before the search below.
foreach line $derates {
  eval $line
}

# DERATED CHECKS
# The writer also leaves the derates out of the setup and hold arcs, and a top can't add them. Each
# arc is taken again from the derated block: with the input launched at the ideal edge of the capture
# clock and no uncertainty, the setup margin is the period less the slack and the hold margin is minus
# the slack. Ports that start an exception keep the written arcs, because the margin would then not
# follow from the slack.
set channel [open $sdc]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set excepted {}
foreach line [split $text \n] {
  if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*?-from (.*)$} $line -> kind from]} {
    continue
  }
  regsub { -(to|through) .*$} $from "" from
  foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
    lappend excepted $name
  }
}
set_clock_uncertainty 0 [all_clocks]
set checks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
  # An input delay set right after its removal, with no timing update between, crashes OpenSTA.
  unset_input_delay $data_inputs
  report_worst_slack -max
  set_input_delay 0 -clock $clock $data_inputs
  report_worst_slack -max
  set period [get_property $clock period]
  foreach port $data_inputs {
    set name [get_full_name $port]
    if {$name in $excepted} {
      continue
    }
    foreach edge {rise fall} {
      foreach {type delay} {setup_rising max hold_rising min} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay] {
          if {[get_name [get_property $path endpoint_clock]] ne $clock_name} {
            continue
          }
          set slack [get_property $path slack]
          set margin [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
          set key $name,$clock_pin,$type,$edge
          if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
            dict set checks $key $margin
          }
        }
      }
    }
  }
}

# WRITE MODELS
proc rewrite_model {source target library checks shifts} {
  set input [open $source]
  set output [open $target w]
  set count 0
  set pin ""
  set related ""
  set type ""
  set group ""
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(([^\)]+)\)} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
      set edge [expr {$group in {rise_constraint cell_rise} ? "rise" : "fall"}]
      if {[dict exists $checks $pin,$related,$type,$edge]} {
        set line [format {%svalues("%.5f");} $indent [dict get $checks $pin,$related,$type,$edge]]
        incr count
      } elseif {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [dict exists $shifts $pin,$edge]} {
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr {[string trim $value] + [dict get $shifts $pin,$edge]}]]
        }
        set line "${indent}values(\"[join $moved ,]\");"
        incr count
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $count
}

set late [rewrite_model $written $::env(VIEWS_DIR)/mvpn_disp_$suffix.lib mvpn_disp_$suffix $checks {}]
set early [rewrite_model $written $::env(VIEWS_DIR)/mvpn_disp_${suffix}_early.lib mvpn_disp_${suffix}_early \
  $checks $shifts]
file delete $written
puts "Models of $corner: $late setup and hold values derated, [expr {$early - $late}] clock-to-output tables moved early."
if {$late == 0 || $early == $late} {
  utl::error FLW 931 "The $corner models were not rewritten."
}
