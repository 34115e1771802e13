include = ["signoff/mvpn_disp.limits.toml", "signoff/mvpn_disp.power.toml"]
# The patched sources of the engineering changes under eco/, with their own design.json, written by
# 'make eco-sources'. The layout is the release's routed database with the change made on it
# (flow/eco_change.mk), and the synthesis netlist is the patched RTL's.
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/mvpn_disp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mvpn_disp/eco/6_final.odb"
gds = "build/flow/results/asap7/mvpn_disp/eco/6_final.gds"

# The netlist, its logic and the clock tree gain the change's cells and flops, so they are not kept, nor
# are the base layers, where the new cells take free sites.
[frozen]
start = "build/flow/results/asap7/mvpn_disp/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/mvpn_disp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvpn_disp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Ports that the specification's limits leave open: scan in functional mode, the clock and reset pins,
# and every port in the shift mode, where the tester's timing is 30% of the 10 ns period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The [power] sources (the chip's bumps over the block) are generated from the floorplan into
# signoff/mvpn_disp.power.toml by 'make power-sources'.

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_regs.cmd_req", "u_mgmt_regs.cnt_req", "u_table_write.cmd_ack", "u_drop_counters.cnt_ack", "u_table_write.core_ready", "u_hdr_ingress.walks_drained"]
reason = "four-phase handshake levels, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_regs.staging_word*", "u_mgmt_regs.command*"]
reason = "staging words and row command are held while the synchronized request is high and copied on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_drop_counters.snapshot*"]
reason = "the counter snapshot is held until the synchronized acknowledge completes the read"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_regs.cnt_sel"]
reason = "the counter select is loaded only when the counter-read handshake is idle, with the request's rise, and held through the four-phase handshake; the snapshot's clock gate opens on the synchronized request"

# The header bits that the interface's header bit map ignores: the TTL and traffic class of the top label
# stack entry, the same and the bottom-of-stack bit of the second entry, and bits 255 to 164.
[[allow]]
what = "unread_input"
names = [
  "hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]",
  "hdr_data[6]", "hdr_data[7]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[32]",
  "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]",
  "hdr_data[39]", "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[164]",
  "hdr_data[165]", "hdr_data[166]", "hdr_data[167]", "hdr_data[168]", "hdr_data[169]",
  "hdr_data[170]", "hdr_data[171]", "hdr_data[172]", "hdr_data[173]", "hdr_data[174]",
  "hdr_data[175]", "hdr_data[176]", "hdr_data[177]", "hdr_data[178]", "hdr_data[179]",
  "hdr_data[180]", "hdr_data[181]", "hdr_data[182]", "hdr_data[183]", "hdr_data[184]",
  "hdr_data[185]", "hdr_data[186]", "hdr_data[187]", "hdr_data[188]", "hdr_data[189]",
  "hdr_data[190]", "hdr_data[191]", "hdr_data[192]", "hdr_data[193]", "hdr_data[194]",
  "hdr_data[195]", "hdr_data[196]", "hdr_data[197]", "hdr_data[198]", "hdr_data[199]",
  "hdr_data[200]", "hdr_data[201]", "hdr_data[202]", "hdr_data[203]", "hdr_data[204]",
  "hdr_data[205]", "hdr_data[206]", "hdr_data[207]", "hdr_data[208]", "hdr_data[209]",
  "hdr_data[210]", "hdr_data[211]", "hdr_data[212]", "hdr_data[213]", "hdr_data[214]",
  "hdr_data[215]", "hdr_data[216]", "hdr_data[217]", "hdr_data[218]", "hdr_data[219]",
  "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]", "hdr_data[224]",
  "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]",
  "hdr_data[230]", "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]",
  "hdr_data[235]", "hdr_data[236]", "hdr_data[237]", "hdr_data[238]", "hdr_data[239]",
  "hdr_data[240]", "hdr_data[241]", "hdr_data[242]", "hdr_data[243]", "hdr_data[244]",
  "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]", "hdr_data[249]",
  "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]", "hdr_data[255]"
]
reason = "header fields that the interface (Header link, hdr_data bit map) marks ignored: lse0 TTL and traffic class, lse1 TTL, bottom of stack and traffic class, bits 255 to 164"
