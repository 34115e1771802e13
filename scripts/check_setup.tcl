set report [open $::env(REPORT) w]

# INPUTS
set results build/flow/results/asap7/mvpn_disp/base
foreach {name value} [list ODB $results/6_final.odb SDC constraints/mvpn_disp_func.sdc BUS_PLAN flow/bus_plan.json] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}
if {![info exists ::env(SPEF)] && [file exists [file rootname $::env(ODB)].spef]} {
  set ::env(SPEF) [file rootname $::env(ODB)].spef
}

proc say {line} {
  puts $::report $line
}

proc result {status figure} {
  say "CHECK $::env(CHECK_NAME): $status $figure"
  close $::report
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc load_database {} {
  if {![file exists $::env(ODB)]} {
    result FAIL "no database $::env(ODB)"
  }
  read_db $::env(ODB)
  return [ord::get_db_block]
}

# The clock ports drive buffers only once a tree is built.
proc unbuffered_clock_pins {block} {
  set count 0
  foreach port {clk mgmt_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
        incr count
      }
    }
  }
  return $count
}

# One corner a session, because a second corner in the same session mixes their clock latencies.
proc load_timing {corner} {
  if {$corner ni {SS FF}} {
    result FAIL "corner $corner, expected SS or FF"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {R L SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        result FAIL "no $kind ${vt}VT Liberty at $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set block [load_database]

  # PARASITICS
  # They are loaded ahead of the SDC, whose port budgets are taken at the mean clock arrival.
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      result FAIL "no parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set ::parasitics "extracted ([file tail $::env(SPEF)])"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
  }

  # CONSTRAINTS
  set ::tree_built [expr {[unbuffered_clock_pins $block] == 0}]
  set ::clock_tree_built $::tree_built
  read_sdc $::env(SDC)
  if {$::tree_built} {
    set_propagated_clock [all_clocks]
  }
  return $block
}
