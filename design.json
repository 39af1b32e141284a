{
  "top": "cabimas_srv",
  "files": [
    "rtl/srv_pkg.sv",
    "rtl/srv_adder.sv",
    "rtl/srv_multiplier.sv",
    "rtl/srv_sram_sp.sv",
    "rtl/srv_sram_tp.sv",
    "rtl/srv_clock_gate.sv",
    "rtl/srv_sync.sv",
    "rtl/srv_reset_sync.sv",
    "rtl/srv_regport.sv",
    "rtl/srv_regfile.sv",
    "rtl/srv_output_queue.sv",
    "rtl/srv_lane.sv",
    "rtl/srv_sequencer.sv",
    "rtl/srv_frontend.sv",
    "rtl/srv_gain_scheduler.sv",
    "rtl/srv_state_ctrl.sv",
    "rtl/srv_decouple.sv",
    "rtl/cabimas_srv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_servo",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_servo_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabimas_tb",
    "files": [
      "tb/cabimas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=tests/cases/workload.hex",
      "+case=tests/cases/backpressure.hex",
      "+case=tests/cases/stalls.hex",
      "+case=tests/cases/framing.hex",
      "+case=tests/cases/saturation.hex",
      "+case=tests/cases/swap.hex",
      "+case=tests/cases/regport.hex",
      "+case=tests/cases/reset_servo.hex",
      "+case=tests/cases/reset_reg.hex",
      "+case=tests/cases/integrator.hex",
      "+case=tests/cases/halt.hex",
      "+case=tests/cases/lost_samples.hex +case2=tests/cases/enable_drop.hex +case3=tests/cases/position.hex +case4=tests/cases/lost_limit.hex +case5=tests/cases/origins.hex +case6=tests/cases/reset_clear.hex +case7=tests/cases/strobe_held.hex"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cabimas_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
