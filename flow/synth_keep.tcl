# COPIES BY DESIGN
# Flat synthesis merges registers that have equal inputs. The reset synchronizers, the registered reset tree and
# the station registers of the bus plan are such copies by design, each meant to sit beside its own loads.
yosys proc
setattr -set keep 1 {reset_sync$*/t:$aldff}

# The tree's vectors are split first, because keep holds a cell but not the equal bits inside it.
set tree {mvpn_disp/w:core_rst_q1 mvpn_disp/w:mgmt_rst_q1 %u mvpn_disp/w:*_rst %u %ci1}
simplemap {*}$tree {mvpn_disp/t:$dff} %i
setattr -set keep 1 {*}$tree {mvpn_disp/t:$_DFF_P_} %i

# STATION REGISTERS
package require json
set plan_file [open $::env(BUS_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
foreach bus [dict get $plan buses] {
  foreach station [dict get $bus stations] {
    foreach register [dict get $station registers] {
      set wire [string trimright [lindex [split [lindex [split $register {[}] 0] .] end] *]
      if {$wire ne ""} {
        setattr -set keep 1 */w:*$wire* %ci1 {t:$dff} %i
      }
    }
  }
}
