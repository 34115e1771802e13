# PLACED DESIGN
# The landing checks stop on an illegal cell or macro and on a supply pin off the grid. Unconstrained
# endpoints and constraints that name nothing stop the early sign-off run that follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures 0

# LEGALITY
if {[catch {check_placement -verbose} message]} {
  puts "PLACE CHECK: illegal placement: $message"
  incr failures
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    puts "PLACE CHECK: macro [$inst getName] is not fixed"
    incr failures
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "PLACE CHECK: supply $net: $message"
    incr failures
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      puts "PLACE CHECK: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "PLACE CHECK FAILED: $failures findings"
  exit 1
}
puts "PLACE CHECK PASSED"
