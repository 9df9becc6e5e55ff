{
  "top": "flm",
  "files": [
    "rtl/flm_sync.v",
    "rtl/flm_reset_sync.v",
    "rtl/flm_clock_gate.v",
    "rtl/flm_clock_mux.v",
    "rtl/flm_regfile_64x64.v",
    "rtl/flm_sram_256x128.v",
    "rtl/flm_front_end.v",
    "rtl/flm_elastic_buffer.v",
    "rtl/flm_deskew.v",
    "rtl/flm_format.v",
    "rtl/flm_replay_mirror.v",
    "rtl/flm_trigger.v",
    "rtl/flm_capture.v",
    "rtl/flm_events.v",
    "rtl/flm_revision.v",
    "rtl/flm_stats.v",
    "rtl/flm_reg_port.v",
    "rtl/flm_reg_bridge.v",
    "rtl/flm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flm_tb",
    "files": [
      "model/flm_model.sv",
      "tb/flm_bench.sv",
      "tb/flm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=1",
      "+test=reset_alone +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_handshake +seed=1",
      "+test=skew +seed=1",
      "+test=replay +seed=1",
      "+test=idle +seed=1",
      "+test=events +seed=1",
      "+test=registers +seed=1",
      "+test=capture +seed=1",
      "+test=realign +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flm/setup.tcl",
    "sdc": [
      "constraints/flm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
