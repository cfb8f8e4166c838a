{
  "top": "wgu_top",
  "files": [
    "rtl/wgu_pkg.sv",
    "rtl/wgu_sync.sv",
    "rtl/wgu_reset_sync.sv",
    "rtl/wgu_clock_gate.sv",
    "rtl/wgu_fifo.sv",
    "rtl/wgu_sram_256x64.sv",
    "rtl/wgu_sram_256x128.sv",
    "rtl/wgu_bf16_product.sv",
    "rtl/wgu_product_tree.sv",
    "rtl/wgu_accum_adder.sv",
    "rtl/wgu_accumulators.sv",
    "rtl/wgu_row_issue.sv",
    "rtl/wgu_walker.sv",
    "rtl/wgu_lane.sv",
    "rtl/wgu_index_memory.sv",
    "rtl/wgu_row_buffer.sv",
    "rtl/wgu_tile_load.sv",
    "rtl/wgu_row_store.sv",
    "rtl/wgu_tile.sv",
    "rtl/wgu_store_request_queue.sv",
    "rtl/wgu_store_age.sv",
    "rtl/wgu_store_arbiter.sv",
    "rtl/wgu_store_bank.sv",
    "rtl/wgu_store_crossbar.sv",
    "rtl/wgu_store_write_queue.sv",
    "rtl/wgu_store_load.sv",
    "rtl/wgu_store.sv",
    "rtl/wgu_control.sv",
    "rtl/wgu_drain_collector.sv",
    "rtl/wgu_load_decoder.sv",
    "rtl/wgu_register_block.sv",
    "rtl/wgu_register_crossing_clk.sv",
    "rtl/wgu_sequencer.sv",
    "rtl/wgu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgu_tb",
    "files": [
      "tb/wgu_tb_arith_pkg.sv",
      "tb/wgu_tb_model_pkg.sv",
      "tb/wgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tb_arith_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loads_backpressure +seed=2",
      "+test=back_to_back +seed=3",
      "+test=busy_buffer +seed=4",
      "+test=collisions +seed=5",
      "+test=mask_shapes +seed=6",
      "+test=drain_clear +seed=7",
      "+test=errors +seed=8",
      "+test=reset_clk +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_both +seed=11",
      "+test=arith +seed=12"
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
    },
    {
      "name": "wgu_tile"
    },
    {
      "name": "wgu_store"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/wgu_top.tcl",
    "sdc": [
      "constraints/wgu_top.func.sdc"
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
