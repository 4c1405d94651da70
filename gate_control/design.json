{
  "top": "render_engine",
  "files": [
    "build/gate_control/rtl/bit_sync.sv",
    "build/gate_control/rtl/reset_sync.sv",
    "build/gate_control/rtl/clock_gate.sv",
    "build/gate_control/rtl/rsqrt_table.sv",
    "build/gate_control/rtl/edge_skid.sv",
    "build/gate_control/rtl/edge_fifo.sv",
    "build/gate_control/rtl/edge_normal.sv",
    "build/gate_control/rtl/edge_band.sv",
    "build/gate_control/rtl/edge_ingest.sv",
    "build/gate_control/rtl/segment_sequencer.sv",
    "build/gate_control/rtl/table_sram.sv",
    "build/gate_control/rtl/table_store.sv",
    "build/gate_control/rtl/carry_save_tree.sv",
    "build/gate_control/rtl/pixel_lane.sv",
    "build/gate_control/rtl/lane_array.sv",
    "build/gate_control/rtl/accumulator.sv",
    "build/gate_control/rtl/bank_clock_gate.sv",
    "build/gate_control/rtl/tile_bank.sv",
    "build/gate_control/rtl/tile_buffers.sv",
    "build/gate_control/rtl/tile_drain.sv",
    "build/gate_control/rtl/ring_table_stage.sv",
    "build/gate_control/rtl/ring_node.sv",
    "build/gate_control/rtl/ring_crossing.sv",
    "build/gate_control/rtl/core_registers.sv",
    "build/gate_control/rtl/render_engine.sv"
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
    "config": "low_power/config.mk",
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
