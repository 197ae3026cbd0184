{
  "top": "dmc_channel",
  "files": [
    "build/eco/src/rtl/dmc_channel.sv",
    "build/eco/src/rtl/chan_*.sv",
    "build/eco/src/rtl/dmc_rf64x64.sv",
    "build/eco/src/rtl/dmc_rf128x64.sv",
    "build/eco/src/rtl/dmc_clock_gate.sv",
    "build/eco/src/rtl/dmc_sync.sv",
    "build/eco/src/rtl/dmc_ring_node.sv"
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
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cold_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "build/eco/src/rtl/dmc_top.sv",
      "build/eco/src/rtl/top_*.sv",
      "build/eco/src/rtl/dmc_reset_sync.sv",
      "build/eco/src/rtl/dmc_port.sv",
      "build/eco/src/rtl/port_*.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_ch0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dmc_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_channel/settings.tcl",
    "sdc": [
      "constraints/dmc_channel.sdc"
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
