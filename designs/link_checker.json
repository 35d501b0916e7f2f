{
 "top": "link_checker",
 "files": [
  "rtl/holme_pkg.sv",
  "rtl/flit_tables_pkg.sv",
  "rtl/cdc_handshake.sv",
  "rtl/clock_gate.sv",
  "rtl/correct_compare.sv",
  "rtl/crc_check.sv",
  "rtl/error_counters.sv",
  "rtl/error_log.sv",
  "rtl/expected_flits.sv",
  "rtl/fec_locator.sv",
  "rtl/flit_generator.sv",
  "rtl/flit_recorder.sv",
  "rtl/link_checker.sv",
  "rtl/link_regs.sv",
  "rtl/mask_decoder.sv",
  "rtl/mbist_controller.sv",
  "rtl/raw_beat_buffer.sv",
  "rtl/record_queue.sv",
  "rtl/record_selector.sv",
  "rtl/ring_node.sv",
  "rtl/rx_datapath.sv",
  "rtl/rx_framing.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_64x256.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_reset.sv",
  "rtl/syndrome_accumulator.sv",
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
  "top": "link_checker_tb",
  "files": [
   "tb/flit_lib_pkg.sv",
   "tb/link_checker_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=classes",
   "+test=framing",
   "+test=lock",
   "+test=check_pause",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=bist",
   "+test=stalls",
   "+test=backpressure",
   "+test=records",
   "+test=registers"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/holme_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/link_checker/config.mk",
  "sdc": [
   "constraints/link_checker/func.sdc"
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