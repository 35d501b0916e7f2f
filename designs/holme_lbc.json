{
 "top": "holme_lbc",
 "files": [
  "rtl/holme_pkg.sv",
  "rtl/flit_tables_pkg.sv",
  "rtl/cdc_handshake.sv",
  "rtl/clock_gate.sv",
  "rtl/correct_compare.sv",
  "rtl/crc_check.sv",
  "rtl/error_counters.sv",
  "rtl/error_log.sv",
  "rtl/event_history.sv",
  "rtl/expected_flits.sv",
  "rtl/fec_locator.sv",
  "rtl/flit_generator.sv",
  "rtl/flit_recorder.sv",
  "rtl/histogram_banks.sv",
  "rtl/holme_lbc.sv",
  "rtl/link_checker.sv",
  "rtl/link_regs.sv",
  "rtl/log_receiver.sv",
  "rtl/mask_decoder.sv",
  "rtl/mbist_controller.sv",
  "rtl/raw_beat_buffer.sv",
  "rtl/record_merge.sv",
  "rtl/record_queue.sv",
  "rtl/record_selector.sv",
  "rtl/ring_node.sv",
  "rtl/rx_datapath.sv",
  "rtl/rx_framing.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_reset.sv",
  "rtl/syndrome_accumulator.sv",
  "rtl/top_regs.sv",
  "rtl/tx_path.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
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
  "top": "holme_lbc_tb",
  "files": [
   "tb/flit_lib_pkg.sv",
   "tb/holme_lbc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=skew",
   "+test=histogram",
   "+test=history",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=bist",
   "+test=errors",
   "+test=control"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/holme_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64",
  "link_checker"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/holme_lbc/config.mk",
  "sdc": [
   "constraints/holme_lbc/func.sdc"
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