# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SDFHx1 has no reset pin and only QN, so only the plain DFFHQN flops have a scan twin. The
# asynchronous flops of the reset synchronizers keep their cell and only move to RVT.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} $name -> drive]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${old_name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
  } elseif {[regexp {^(DFFASRHQNx\d)_ASAP7_75t_} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    incr kept
  }
}
puts "SCAN swapped $swapped flops to SDFH, kept $kept asynchronous flops"
