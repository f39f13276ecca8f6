{
  "top": "palmchat_bf",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x16.v",
    "rtl/apply_path.v",
    "rtl/clock_reset.v",
    "rtl/coherence_gain.v",
    "rtl/coherence_reduce.v",
    "rtl/core_control.v",
    "rtl/covariance_arbiter.v",
    "rtl/covariance_exponent.v",
    "rtl/covariance_lane.v",
    "rtl/covariance_update.v",
    "rtl/frame_input.v",
    "rtl/gain_arbiter.v",
    "rtl/mbist_controller.v",
    "rtl/memory_init.v",
    "rtl/recip_unit.v",
    "rtl/register_ring.v",
    "rtl/rx_port.v",
    "rtl/solver_lane.v",
    "rtl/solver_scale.v",
    "rtl/solver_sequencer.v",
    "rtl/solver_sweep.v",
    "rtl/steering_arbiter.v",
    "rtl/tap_controller.v",
    "rtl/tx_port.v",
    "rtl/weight_arbiter.v",
    "rtl/weight_solver.v",
    "rtl/palmchat_core.v",
    "rtl/palmchat_bf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "palmchat_bf_tb",
    "files": [
      "tb/palmchat_tb_pkg.sv",
      "tb/rx_host.sv",
      "tb/tx_sink.sv",
      "tb/ring_host.sv",
      "tb/tap_host.sv",
      "tb/palmchat_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=levels",
      "+test=errors",
      "+test=truncation",
      "+test=resets",
      "+test=control",
      "+test=mbist",
      "+test=slots",
      "+test=settings",
      "+test=ring_reset",
      "+test=steering"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/palmchat_bf.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/palmchat_bf.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}