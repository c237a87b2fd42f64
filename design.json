{
  "top": "nrx",
  "files": [
    "rtl/nrx_pkg.sv",
    "rtl/nrx_sync.sv",
    "rtl/nrx_reset_sync.sv",
    "rtl/nrx_clock_gate.sv",
    "rtl/nrx_ram_256x128.sv",
    "rtl/nrx_ram_256x64.sv",
    "rtl/nrx_ram_256x256.sv",
    "rtl/nrx_ram_64x256.sv",
    "rtl/nrx_regfile_64x64.sv",
    "rtl/nrx_crg.sv",
    "rtl/nrx_txrd.sv",
    "rtl/nrx_ing.sv",
    "rtl/nrx_prs_check.sv",
    "rtl/nrx_prs.sv",
    "rtl/nrx_crc_lane.sv",
    "rtl/nrx_crc.sv",
    "rtl/nrx_plc_out.sv",
    "rtl/nrx_plc.sv",
    "rtl/nrx_rcl.sv",
    "rtl/nrx_regs.sv",
    "rtl/nrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mac",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nrx_tb",
    "files": [
      "tb/nrx_ref_pkg.sv",
      "tb/nrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate_write_stalls",
      "+test=line_rate_short_c2hdata +alternating_listed",
      "+test=digests",
      "+test=queues",
      "+test=write_errors",
      "+test=commands",
      "+test=segments",
      "+test=registers",
      "+test=reset_alone",
      "+test=reset_min +seed=3",
      "+test=soak +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
