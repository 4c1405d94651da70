{
  "top": "render_engine",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rsqrt_table.sv",
    "rtl/edge_skid.sv",
    "rtl/edge_fifo.sv",
    "rtl/edge_normal.sv",
    "rtl/edge_band.sv",
    "rtl/edge_ingest.sv",
    "rtl/segment_sequencer.sv",
    "rtl/table_sram.sv",
    "rtl/table_store.sv",
    "rtl/carry_save_tree.sv",
    "rtl/pixel_lane.sv",
    "rtl/lane_array.sv",
    "rtl/accumulator.sv",
    "rtl/tile_bank.sv",
    "rtl/tile_buffers.sv",
    "rtl/tile_drain.sv",
    "rtl/ring_table_stage.sv",
    "rtl/ring_node.sv",
    "rtl/ring_crossing.sv",
    "rtl/core_registers.sv",
    "rtl/render_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "render_engine_tb",
    "files": [
      "tb/render_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal +seed=1",
      "+test=back_to_back +seed=2",
      "+test=overlap +seed=3",
      "+test=empty_tile +seed=4",
      "+test=clamp +seed=5",
      "+test=table_commit +seed=6",
      "+test=wake +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=ring +seed=10",
      "+test=backpressure +seed=11",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/render_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
