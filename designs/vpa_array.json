{
 "top": "vpa_array",
 "files": [
  "rtl/common/vpa_clock_gate.sv",
  "rtl/common/vpa_reset_sync.sv",
  "rtl/common/vpa_sram_256x64.sv",
  "rtl/tile/vpa_link_fifo.sv",
  "rtl/tile/vpa_link_tx.sv",
  "rtl/tile/vpa_tile.sv",
  "rtl/tile/vpa_tile_address.sv",
  "rtl/tile/vpa_tile_alu.sv",
  "rtl/tile/vpa_tile_config.sv",
  "rtl/tile/vpa_tile_crossbar.sv",
  "rtl/tile/vpa_tile_issue.sv",
  "rtl/tile/vpa_tile_lane_adder.sv",
  "rtl/tile/vpa_tile_lane_shifter.sv",
  "rtl/tile/vpa_tile_line_store.sv",
  "rtl/tile/vpa_tile_loop_buffer.sv",
  "rtl/tile/vpa_tile_multiplier.sv",
  "rtl/tile/vpa_tile_pack.sv",
  "rtl/tile/vpa_tile_pack_operands.sv",
  "rtl/tile/vpa_tile_pe.sv",
  "rtl/tile/vpa_tile_post.sv",
  "rtl/tile/vpa_tile_regfile.sv",
  "rtl/tile/vpa_tile_result_fifo.sv",
  "rtl/tile/vpa_tile_router.sv",
  "rtl/tile/vpa_tile_slot_table.sv",
  "rtl/tile/vpa_tile_sort3.sv",
  "rtl/tile/vpa_tile_sorter.sv",
  "rtl/tile/vpa_tile_status.sv",
  "rtl/tile/vpa_tile_window.sv",
  "rtl/tile/vpa_tile_window_lane.sv",
  "rtl/tile/vpa_tile_write_fifo.sv",
  "rtl/top/vpa_array.sv",
  "rtl/top/vpa_collector.sv",
  "rtl/top/vpa_control_regs.sv",
  "rtl/top/vpa_control_slave.sv",
  "rtl/top/vpa_core_config.sv",
  "rtl/top/vpa_distribution.sv",
  "rtl/top/vpa_event_hold.sv",
  "rtl/top/vpa_phase.sv",
  "rtl/top/vpa_result_packer.sv",
  "rtl/top/vpa_row_tracker.sv",
  "rtl/top/vpa_sequencer.sv",
  "rtl/top/vpa_skid_buffer.sv",
  "rtl/top/vpa_strip_splitter.sv",
  "rtl/top/vpa_write_buffer.sv",
  "rtl/top/vpa_write_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "ctl_clk",
   "period_ns": 1.886,
   "target_ns": 1.886
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vpa_array_tb",
  "files": [
   "model/vpa_model.sv",
   "tb/vpa_tb_program.sv",
   "tb/vpa_tb_harris.sv",
   "tb/vpa_array_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=filter +then=abort",
   "+test=narrow +then=abort_input",
   "+test=axil +then=late_host",
   "+test=backpressure +then=restart",
   "+test=resets +then=ucode_reset",
   "+test=phase +then=stale_results",
   "+test=geometry +then=cut_rows",
   "+test=links +then=abort_links",
   "+test=loopbuf",
   "+test=workload +then=frame_queue",
   "+test=canny",
   "+test=harris"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vpa_model.sv",
 "macros": [
  "fakeram_256x64",
  "vpa_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vpa_array.mk",
  "sdc": [
   "constraints/vpa_array.sdc"
  ]
 },
 "goal": {
  "figure": "bench_filter_px_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
