rtl/sma_pkg.sv
rtl/sma_meta_ram.sv
rtl/sma_tile.sv
rtl/sma_tile_accumulator.sv
rtl/sma_tile_activation.sv
rtl/sma_tile_adder_tree.sv
rtl/sma_tile_compact_half.sv
rtl/sma_tile_compact_merge.sv
rtl/sma_tile_drain.sv
rtl/sma_tile_multiply.sv
rtl/sma_tile_row.sv
rtl/sma_tile_select.sv
rtl/sma_tile_window_queue.sv
rtl/sma_top.sv
rtl/sma_top_activation.sv
rtl/sma_top_config.sv
rtl/sma_top_credits.sv
rtl/sma_top_decoder.sv
rtl/sma_top_drain.sv
rtl/sma_top_issue.sv
rtl/sma_top_prefetch.sv
rtl/sma_top_requant.sv
rtl/sma_top_requant_lane.sv
rtl/sma_top_result_fifo.sv
rtl/sma_top_sequencer.sv
rtl/sma_top_weight_port.sv
tb/models/fakeram7_256x32.sv
tb/sma_tb.sv
tb/sma_checks.sv
