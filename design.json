{
  "top": "dpc_unit",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_secded_encode.sv",
    "rtl/dpc_secded_decode.sv",
    "rtl/dpc_ram_128x64.sv",
    "rtl/dpc_cam.sv",
    "rtl/dpc_tracker.sv",
    "rtl/dpc_queue.sv",
    "rtl/dpc_flush.sv",
    "rtl/dpc_cpl_format.sv",
    "rtl/dpc_port.sv",
    "rtl/dpc_cfg.sv",
    "rtl/dpc_aux.sv",
    "rtl/dpc_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "aux_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aux_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "tb/dpc_fault_pkg.sv",
      "tb/dpc_ref_pkg.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +offset=0",
      "+test=workload +seed=2 +offset=1",
      "+test=idle +seed=3",
      "+test=race +seed=4",
      "+test=drain +seed=5",
      "+test=latency +seed=6",
      "+test=conflict +seed=7",
      "+test=core_reset +seed=8",
      "+test=aux_reset +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=ecc +seed=11",
      "+test=release +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dpc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
