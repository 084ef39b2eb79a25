{
  "top": "parowan_dme",
  "files": [
    "rtl/dme_pkg.sv",
    "rtl/dme_lane_pkg.sv",
    "rtl/dme_sram_grid.sv",
    "rtl/dme_sram_candidate.sv",
    "rtl/dme_sram_edge.sv",
    "rtl/dme_sram_output.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_ingest.sv",
    "rtl/dme_dispatch_scoreboard.sv",
    "rtl/dme_dispatch.sv",
    "rtl/dme_quantizer.sv",
    "rtl/dme_lane_requant.sv",
    "rtl/dme_lane_pass.sv",
    "rtl/dme_lane_fill.sv",
    "rtl/dme_lane_drain.sv",
    "rtl/dme_lane_edges.sv",
    "rtl/dme_lane.sv",
    "rtl/dme_edge_table.sv",
    "rtl/dme_packer.sv",
    "rtl/parowan_dme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "parowan_dme_tb",
    "files": [
      "tb/dme_bench_pkg.sv",
      "tb/parowan_dme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_shared",
      "+test=mixed",
      "+test=config",
      "+test=edges",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=fill",
      "+test=errors",
      "+test=reset",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_random +seed=2 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/parowan_dme.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
