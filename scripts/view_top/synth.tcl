yosys -import

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flops $library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# LIBRARIES
read_liberty -lib $flops
read_liberty -lib $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty -lib $::env(VIEWS)/mvpn_disp_ss.lib

# ELABORATION
read_slang scripts/view_top/view_top.sv --top view_top
hierarchy -check -top view_top

# MAPPING
# DFFHQx4 drives Q directly, so every link register is one cell at the head of its wire.
synth -top view_top -flatten
dfflibmap -liberty $flops
hilomap -locell TIELOx1_ASAP7_75t_R L -hicell TIEHIx1_ASAP7_75t_R H
opt_clean -purge
yosys rename -wire -suffix _reg t:DFFHQx4_ASAP7_75t_R

tee -o $::env(WORK)/synth_stat.txt stat
write_verilog -noattr -noexpr $::env(WORK)/view_top.v
