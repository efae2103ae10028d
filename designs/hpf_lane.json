{
  "top": "hpf_lane",
  "files": [
    "rtl/common/hpf_pkg.sv",
    "rtl/common/hpf_clock_gate.sv",
    "rtl/common/hpf_march.sv",
    "rtl/common/hpf_sram_256x256.sv",
    "rtl/common/hpf_sram_256x32.sv",
    "rtl/common/hpf_sram_64x256.sv",
    "rtl/common/hpf_sram_64x28.sv",
    "rtl/common/hpf_sync.sv",
    "rtl/lane/hpf_lane.sv",
    "rtl/lane/hpf_lane_align.sv",
    "rtl/lane/hpf_lane_extract.sv",
    "rtl/lane/hpf_lane_slots.sv",
    "rtl/lane/hpf_lane_table.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hpf_tb",
    "files": [
      "rtl/filter/hpf_filter.sv",
      "rtl/filter/hpf_filter_action.sv",
      "rtl/filter/hpf_filter_arbiter.sv",
      "rtl/filter/hpf_filter_config.sv",
      "rtl/filter/hpf_filter_hash.sv",
      "rtl/filter/hpf_filter_queue.sv",
      "rtl/filter/hpf_filter_rule.sv",
      "rtl/filter/hpf_filter_staging.sv",
      "rtl/top/hpf_apb_bridge.sv",
      "rtl/top/hpf_bist_control.sv",
      "rtl/top/hpf_buffer.sv",
      "rtl/top/hpf_config.sv",
      "rtl/top/hpf_dispatcher.sv",
      "rtl/top/hpf_ingress.sv",
      "rtl/top/hpf_release.sv",
      "rtl/top/hpf_reset.sv",
      "rtl/top/hpf_stat_station.sv",
      "rtl/top/hpf_station.sv",
      "rtl/top/hpf_top.sv",
      "tb/hpf_model_pkg.sv",
      "tb/hpf_traffic_pkg.sv",
      "tb/hpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=six_step",
      "+test=latency",
      "+test=mbist",
      "+test=fault +sram_fault=u_lane2.u_actions,u_lane0.u_stack_even,u_filter.g_action[0]",
      "+test=fault +sram_fault=u_filter.g_way[5].u_way,u_lane0.u_actions:0,u_filter.g_action[1]:0",
      "+test=fault +sram_fault=u_buffer.u_ram2,u_lane0.u_stack_odd:0",
      "+test=resets +seed=3",
      "+test=review",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/hpf_lane/config.mk",
    "sdc": [
      "constraints/hpf_lane/func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "tb/hpf_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}