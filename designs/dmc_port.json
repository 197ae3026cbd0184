{
  "top": "dmc_port",
  "files": [
    "rtl/dmc_port.sv",
    "rtl/port_*.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "rtl/dmc_top.sv",
      "rtl/top_*.sv",
      "rtl/dmc_reset_sync.sv",
      "rtl/dmc_channel.sv",
      "rtl/chan_*.sv",
      "rtl/dmc_rf64x64.sv",
      "rtl/dmc_rf128x64.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_dram.sv",
      "tb/dmc_host.sv",
      "tb/dmc_ring.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=latency +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +profile=alt +period_ns=1.0",
      "+test=refresh +seed=3 +period_ns=1.0",
      "+test=core_reset +profile=ref +seed=4 +period_ns=1.0",
      "+test=core_reset +profile=act +seed=5 +period_ns=1.0",
      "+test=ring_reset +seed=6 +period_ns=1.0",
      "+test=reconfig +seed=7 +period_ns=1.0",
      "+test=mixed +seed=8 +period_ns=1.0",
      "+test=scan +seed=9 +period_ns=1.0",
      "+test=startup +seed=10 +period_ns=1.0"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port"
  },
  "spec": "doc/interface.rst",
  "model": "model/dmc_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_port/settings.tcl",
    "sdc": [
      "constraints/dmc_port.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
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
