{
 "top": "twc_slice",
 "files": [
  "rtl/twc_bank.sv",
  "rtl/twc_bilinear_filter.sv",
  "rtl/twc_clock_gate.sv",
  "rtl/twc_coord_receiver.sv",
  "rtl/twc_coordinate_stepper.sv",
  "rtl/twc_fill_buffer.sv",
  "rtl/twc_footprint_merge.sv",
  "rtl/twc_pair_buffer.sv",
  "rtl/twc_read_crossbar.sv",
  "rtl/twc_row_table.sv",
  "rtl/twc_slice.sv",
  "rtl/twc_slice_reset.sv",
  "rtl/twc_strip_control.sv",
  "rtl/twc_window_map.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.888,
   "target_ns": 0.888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ohrid_twc_tb",
  "files": [
   "rtl/ohrid_twc.sv",
   "rtl/twc_clock_gate.sv",
   "rtl/twc_coordinate_serializer.sv",
   "rtl/twc_fetch_engine.sv",
   "rtl/twc_frame_control.sv",
   "rtl/twc_handshake_crossing.sv",
   "rtl/twc_lane_fifo.sv",
   "rtl/twc_mesh_setup.sv",
   "rtl/twc_output_collector.sv",
   "rtl/twc_port_enable.sv",
   "rtl/twc_register_file.sv",
   "rtl/twc_repeater.sv",
   "rtl/twc_reset_stage.sv",
   "rtl/twc_reset_sync.sv",
   "rtl/twc_synchronizer.sv",
   "tb/twc_tb_pkg.sv",
   "tb/twc_axi_fabric.sv",
   "tb/twc_stream_sink.sv",
   "tb/ohrid_twc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.g_slice[0].u_slice",
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=2",
   "+test=core_reset +seed=3",
   "+test=apb_reset +seed=4",
   "+test=reset_sweep +seed=5",
   "+test=r_stall +seed=6",
   "+test=envelope +seed=7",
   "+test=seams +seed=8",
   "+test=slopes +seed=10",
   "+test=band_reuse +seed=11",
   "+test=registers +seed=9",
   "+test=golden +case=basic"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/twc_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/twc_slice/config.mk",
  "sdc": [
   "constraints/twc_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pairs_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
