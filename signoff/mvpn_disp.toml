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
