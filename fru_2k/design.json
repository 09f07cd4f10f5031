{
  "top": "fru",
  "files": [
    "build/fru_2k/src/rtl/fru_pkg.sv",
    "build/fru_2k/src/rtl/fru_clock_gate.sv",
    "build/fru_2k/src/rtl/fru_window_ram.sv",
    "build/fru_2k/src/rtl/fru_queue_ram.sv",
    "build/fru_2k/src/rtl/fru_lane_adder.sv",
    "build/fru_2k/src/rtl/fru_acc_file.sv",
    "build/fru_2k/src/rtl/fru_acc_tags.sv",
    "build/fru_2k/src/rtl/fru_bank_merge.sv",
    "build/fru_2k/src/rtl/fru_bank_fifo.sv",
    "build/fru_2k/src/rtl/fru_bank.sv",
    "build/fru_2k/src/rtl/fru_window.sv",
    "build/fru_2k/src/rtl/fru_reset.sv",
    "build/fru_2k/src/rtl/fru_arbiter.sv",
    "build/fru_2k/src/rtl/fru_ingress.sv",
    "build/fru_2k/src/rtl/fru_bank_queue.sv",
    "build/fru_2k/src/rtl/fru_crossbar.sv",
    "build/fru_2k/src/rtl/fru_egress.sv",
    "build/fru_2k/src/rtl/fru_counters.sv",
    "build/fru_2k/src/rtl/fru_config.sv",
    "build/fru_2k/src/rtl/fru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fru_tb",
    "files": [
      "build/fru_2k/src/tb/fru_ref_model.sv",
      "build/fru_2k/src/tb/fru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=egress",
      "+test=flush",
      "+test=reset",
      "+test=config",
      "+test=counts",
      "+test=router_depth +depth=256",
      "+test=router_depth +depth=511"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/fru_2k/src/tb/fru_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fru_2k/config.mk",
    "sdc": [
      "constraints/fru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partials_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
