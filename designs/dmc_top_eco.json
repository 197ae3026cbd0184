{
  "top": "dmc_top",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "build/eco/src/tb/dmc_tb_pkg.sv",
      "build/eco/src/tb/dmc_dram.sv",
      "build/eco/src/tb/dmc_host.sv",
      "build/eco/src/tb/dmc_ring.sv",
      "build/eco/src/tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +profile=alt",
      "+test=refresh +seed=3",
      "+test=core_reset +profile=ref +seed=4",
      "+test=core_reset +profile=act +seed=5",
      "+test=ring_reset +seed=6",
      "+test=reconfig +seed=7",
      "+test=mixed +seed=8",
      "+test=scan +seed=9",
      "+test=startup +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dmc_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "dmc_port",
    "dmc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_top/settings.tcl",
    "sdc": [
      "constraints/dmc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cell Broadband Engine Interconnect and Memory Interface (IBM, 2005), section Memory Interface Controller",
      "EV7 (Alpha 21364) overview (Bannon, 2003), section on the memory controller and DRAM scheduling"
    ]
  }
}
