{
 "top": "lue_top",
 "files": [
  "rtl/common/lue_pkg.sv",
  "rtl/common/lue_clock_gate.sv",
  "rtl/common/lue_column_ram.sv",
  "rtl/common/lue_counter_ram.sv",
  "rtl/common/lue_m31_mul.sv",
  "rtl/common/lue_prefix_ram.sv",
  "rtl/common/lue_reset_sync.sv",
  "rtl/common/lue_test_mux.sv",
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
  "rtl/lane/lue_up_bus.sv",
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
  "rtl/top/lue_up_collect.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.901,
   "target_ns": 0.901
  },
  {
   "port": "clk_ring",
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
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lue_tb",
  "files": [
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
  "plusargs": [
   "+test=workload +seed=1",
   "+test=count +seed=2",
   "+test=small_table +seed=3",
   "+test=pauses +seed=4",
   "+test=errors +seed=5",
   "+test=ring +seed=6",
   "+test=core_reset +seed=7",
   "+test=ring_reset +seed=8",
   "+test=reset_sweep +seed=9",
   "+test=mixed +seed=10",
   "+test=underrun +seed=11",
   "+test=case +case=tests/cases/small_table.txt"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lue_model/block.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "lue_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lue_top/config.mk",
  "sdc": [
   "constraints/lue_top/mode_func.sdc",
   "constraints/lue_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_inverse_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
