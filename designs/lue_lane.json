{
 "top": "lue_lane",
 "files": [
  "rtl/common/lue_pkg.sv",
  "rtl/common/lue_clock_gate.sv",
  "rtl/common/lue_column_ram.sv",
  "rtl/common/lue_counter_ram.sv",
  "rtl/common/lue_m31_mul.sv",
  "rtl/common/lue_prefix_ram.sv",
  "rtl/common/lue_sync.sv",
  "rtl/lane/lue_schedule_pkg.sv",
  "rtl/lane/lue_batch_inverter.sv",
  "rtl/lane/lue_counter_bank.sv",
  "rtl/lane/lue_ext_post_add.sv",
  "rtl/lane/lue_frame_scheduler.sv",
  "rtl/lane/lue_input_buffer.sv",
  "rtl/lane/lue_lane.sv",
  "rtl/lane/lue_lane_input.sv",
  "rtl/lane/lue_multiplier_pool.sv",
  "rtl/lane/lue_prefix_store.sv",
  "rtl/lane/lue_sumcheck.sv",
  "rtl/lane/lue_sumcheck_mul.sv",
  "rtl/lane/lue_up_bus.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.901,
   "target_ns": 0.901
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "lue_tb",
  "files": [
   "rtl/common/lue_reset_sync.sv",
   "rtl/common/lue_test_mux.sv",
   "tb/models/INVx1_ASAP7_75t_R.sv",
   "tb/models/AO22x1_ASAP7_75t_R.sv",
   "rtl/top/lue_challenge.sv",
   "rtl/top/lue_crossbar.sv",
   "rtl/top/lue_down_bus.sv",
   "rtl/top/lue_egress.sv",
   "rtl/top/lue_final_rounds.sv",
   "rtl/top/lue_ingress.sv",
   "rtl/top/lue_ring_crossing.sv",
   "rtl/top/lue_ring_node.sv",
   "rtl/top/lue_round_sum.sv",
   "rtl/top/lue_slot_timer.sv",
   "rtl/top/lue_sumcheck_ctl.sv",
   "rtl/top/lue_top.sv",
   "rtl/top/lue_total_inverter.sv",
   "rtl/top/lue_total_path.sv",
   "rtl/top/lue_up_collect.sv",
   "tb/lue_field_pkg.sv",
   "tb/lue_tb_pkg.sv",
   "tb/lue_ingress_driver.sv",
   "tb/lue_commit_engine.sv",
   "tb/lue_ring_driver.sv",
   "tb/lue_core_monitor.sv",
   "tb/lue_ring_monitor.sv",
   "tb/lue_case_checker.sv",
   "tb/lue_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane_0",
  "plusargs": [
   "+test=workload +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lue_model/block.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lue_lane/config.mk",
  "sdc": [
   "constraints/lue_lane/mode_func.sdc",
   "constraints/lue_lane/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_inverse_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
