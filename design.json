{
  "top": "mvpn_disp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/hdr_ingress.sv",
    "rtl/ctx_lookup.sv",
    "rtl/sg_station.sv",
    "rtl/rpf_check.sv",
    "rtl/oif_walk.sv",
    "rtl/rep_egress.sv",
    "rtl/mgmt_regs.sv",
    "rtl/table_write.sv",
    "rtl/drop_counters.sv",
    "rtl/mvpn_disp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvpn_disp_tb",
    "files": [
      "tb/mvpn_disp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_lists",
      "+test=drops",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=row_writes",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=both_resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=read_reset_steps",
      "+test=write_reset_steps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvpn_disp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvpn_disp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
