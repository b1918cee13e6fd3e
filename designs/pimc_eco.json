{
  "top": "pimc",
  "files": [
    "build/eco/rtl/common/pimc_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/common/synchronizer.sv",
    "build/eco/rtl/common/sram_sp_256x48.sv",
    "build/eco/rtl/common/sram_sp_256x32.sv",
    "build/eco/rtl/common/sram_sp_64x64.sv",
    "build/eco/rtl/branch/*.sv",
    "build/eco/rtl/top/*.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "clk_tx",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rx",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=stop_pin",
      "+test=stop_reg",
      "+test=stop_access",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=softreset",
      "+test=regmap",
      "+test=corners",
      "+test=stop_gradient",
      "+test=faults",
      "+test=stop_fetch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_64x64_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    },
    {
      "name": "RM_IHPSG13_1P_256x48_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    },
    {
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    },
    {
      "name": "pimc_branch",
      "model": [
        "build/eco/rtl/branch/pimc_branch.sv"
      ]
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pimc/config.mk",
    "sdc": [
      "constraints/pimc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branch_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
