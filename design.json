{
  "top": "nahanni_dpd",
  "files": [
    "rtl/nahanni_pkg.sv",
    "rtl/align_unit.sv",
    "rtl/back_substitution.sv",
    "rtl/basis_generator.sv",
    "rtl/capture_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_port.sv",
    "rtl/correlator.sv",
    "rtl/dpd_clocks.sv",
    "rtl/equalizer.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/gain_normalizer.sv",
    "rtl/nahanni_dpd.sv",
    "rtl/peak_refiner.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/qr_solver.sv",
    "rtl/reciprocal_root_table.sv",
    "rtl/refit_control.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rotation_unit.sv",
    "rtl/serial_divider.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/vectoring_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_tx",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_obs",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nahanni_dpd_tb",
    "files": [
      "tb/actuator_model.sv",
      "tb/nahanni_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=mode_sequence",
      "+test=registers+align_registers",
      "+test=errors",
      "+test=swap+swap_reset",
      "+test=resets",
      "+test=crossing_resets",
      "+test=obs_stall",
      "+test=core_reset_access",
      "+test=test_clock",
      "+test=random +seed=1 +seeds=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/refit.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
