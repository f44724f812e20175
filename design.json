{
  "top": "sma_top",
  "files": [
    "rtl/sma_pkg.sv",
    "rtl/sma_meta_ram.sv",
    "rtl/sma_tile.sv",
    "rtl/sma_tile_accumulator.sv",
    "rtl/sma_tile_activation.sv",
    "rtl/sma_tile_adder_tree.sv",
    "rtl/sma_tile_compact_half.sv",
    "rtl/sma_tile_compact_merge.sv",
    "rtl/sma_tile_drain.sv",
    "rtl/sma_tile_multiply.sv",
    "rtl/sma_tile_row.sv",
    "rtl/sma_tile_select.sv",
    "rtl/sma_tile_window_queue.sv",
    "rtl/sma_top.sv",
    "rtl/sma_top_activation.sv",
    "rtl/sma_top_config.sv",
    "rtl/sma_top_credits.sv",
    "rtl/sma_top_decoder.sv",
    "rtl/sma_top_drain.sv",
    "rtl/sma_top_issue.sv",
    "rtl/sma_top_prefetch.sv",
    "rtl/sma_top_requant.sv",
    "rtl/sma_top_requant_lane.sv",
    "rtl/sma_top_result_fifo.sv",
    "rtl/sma_top_sequencer.sv",
    "rtl/sma_top_weight_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sma_tb",
    "files": [
      "tb/sma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=dense",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset",
      "+test=reset1",
      "+test=layer",
      "+test=requant",
      "+test=requant +verilator+rand+reset+1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sma_model.py",
  "macros": [
    "fakeram7_256x32",
    "sma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/sma_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_window_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
