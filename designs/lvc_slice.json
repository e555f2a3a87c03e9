{
  "top": "lvc_slice",
  "files": [
    "rtl/lvc_sync.sv",
    "rtl/lvc_reset_sync.sv",
    "rtl/lvc_clock_gate.sv",
    "rtl/lvc_sram.sv",
    "rtl/lvc_test_select.sv",
    "rtl/lvc_sram_collar.sv",
    "rtl/lvc_find_first.sv",
    "rtl/lvc_unit_overdue.sv",
    "rtl/lvc_watchdog.sv",
    "rtl/lvc_property_unit.sv",
    "rtl/lvc_report_queue.sv",
    "rtl/lvc_report_output.sv",
    "rtl/lvc_slice_drop_counter.sv",
    "rtl/lvc_slice_drops.sv",
    "rtl/lvc_slice_regs.sv",
    "rtl/lvc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lvc_tb",
    "files": [
      "rtl/lvc_full_adder.sv",
      "rtl/lvc_carry_shower.sv",
      "rtl/lvc_event_counters.sv",
      "rtl/lvc_stat_counter.sv",
      "rtl/lvc_probe_stage.sv",
      "rtl/lvc_report_merge.sv",
      "rtl/lvc_stop_logic.sv",
      "rtl/lvc_bist_controller.sv",
      "rtl/lvc_reg_port.sv",
      "rtl/lvc_reg_bridge.sv",
      "rtl/lvc_reg_file.sv",
      "rtl/lvc_top.sv",
      "tb/lvc_tb_pkg.sv",
      "tb/lvc_tb_if.sv",
      "tb/lvc_bench_pkg.sv",
      "tb/lvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=watchdog",
      "+test=drops",
      "+test=registers",
      "+test=drain",
      "+test=bist",
      "+test=resets",
      "+test=wrap",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lvc_model.py",
  "macros": [
    "ram_128x64_1r1w"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lvc_slice/config.mk",
    "sdc": [
      "constraints/lvc_slice.sdc"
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
