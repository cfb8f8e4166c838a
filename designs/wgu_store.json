{
  "top": "wgu_store",
  "files": [
    "rtl/wgu_pkg.sv",
    "rtl/wgu_reset_sync.sv",
    "rtl/wgu_clock_gate.sv",
    "rtl/wgu_sram_256x128.sv",
    "rtl/wgu_store_request_queue.sv",
    "rtl/wgu_store_age.sv",
    "rtl/wgu_store_arbiter.sv",
    "rtl/wgu_store_bank.sv",
    "rtl/wgu_store_crossbar.sv",
    "rtl/wgu_store_write_queue.sv",
    "rtl/wgu_store_load.sv",
    "rtl/wgu_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wgu_store_tb",
    "files": [
      "tests/unit/wgu_store_grant_check.sv",
      "tests/unit/wgu_store_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loads_backpressure +seed=2",
      "+test=collisions +seed=3",
      "+test=ties +seed=4",
      "+test=random +seed=5",
      "+test=reset_in_traffic +seed=6",
      "+test=reset_at_grant +seed=7",
      "+test=reset_after_read +seed=8",
      "+test=back_to_back +seed=9",
      "+test=credit_limits +seed=10",
      "+test=rewrites +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wgu_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/wgu_store.tcl",
    "sdc": [
      "constraints/wgu_store.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
