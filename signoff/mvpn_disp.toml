include = "signoff/mvpn_disp.limits.toml"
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
