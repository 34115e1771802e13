# The change's logic, mapped as the flow maps the block: logic in LVT, flops to RVT DFFHQNx1.
yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libraries {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend logic_libraries $platform/asap7sc7p5t_$group.lib.gz
}
set flop_library $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach library [concat $logic_libraries $flop_library] {
  read_liberty -lib $library
}

read_slang $::env(ECO_RTL)/walk_limit.sv flow/eco_walk_limit.sv --top eco_walk_limit
hierarchy -top eco_walk_limit
synth -top eco_walk_limit -flatten -noabc

# FLOPS
# Named after their registers, as the flow names the block's.
yosys rename -wire {t:$_*DFF*}
set flop_args {}
foreach cell {*DFFHQx4* *DFFHQNx2* *DFFHQNx3* *ASYNC* SDF* DFFLQ* *DHLx* *DLLx*} {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$flop_args
opt
setundef -zero

# LOGIC
set logic_args {}
foreach library $logic_libraries {
  lappend logic_args -liberty $library
}
abc {*}$logic_args -dont_use *x1p* -dont_use *xp* -D 889
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $::env(ECO_WORK)/eco_walk_limit_stat.txt stat {*}$logic_args -liberty $flop_library
check -assert -mapped
write_json $::env(ECO_WORK)/eco_walk_limit.json
write_verilog -noattr $::env(ECO_WORK)/eco_walk_limit.v
