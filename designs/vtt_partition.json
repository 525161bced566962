{
  "top": "vtt_partition",
  "files": [
    "rtl/vtt_clock_gate.v",
    "rtl/vtt_sram_512x32.v",
    "rtl/vtt_march.v",
    "rtl/vtt_phasor.v",
    "rtl/vtt_lane.v",
    "rtl/vtt_rotator.v",
    "rtl/vtt_bank.v",
    "rtl/vtt_coef_port.v",
    "rtl/vtt_pbist.v",
    "rtl/vtt_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4918,
      "target_ns": 8.4918
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vtt_tb",
    "files": [
      "rtl/vtt_sync.v",
      "rtl/vtt_reset_sync.v",
      "rtl/vtt_sram_512x64.v",
      "rtl/vtt_correlator.v",
      "rtl/vtt_tracker.v",
      "rtl/vtt_scheduler.v",
      "rtl/vtt_host_access.v",
      "rtl/vtt_registers.v",
      "rtl/vtt_mbist_ctrl.v",
      "rtl/vtt_core.v",
      "rtl/vtt_apb_bridge.v",
      "rtl/vtt_tap.v",
      "rtl/vtt_top.v",
      "model/vtt_model_pkg.sv",
      "tb/vtt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=storm",
      "+test=bound +lanes=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=canceller",
      "+test=samples",
      "+test=host",
      "+test=jtag",
      "+test=quiet",
      "+test=magnitude"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vtt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtt_partition/config.mk",
    "sdc": [
      "constraints/vtt_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correction_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
