include = ["signoff/mvpn_disp.limits.toml", "signoff/mvpn_disp.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mvpn_disp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mvpn_disp/base/6_final.odb"
gds = "build/flow/results/asap7/mvpn_disp/base/6_final.gds"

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
