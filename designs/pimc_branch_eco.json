{
  "top": "pimc_branch",
  "files": [
    "build/eco/rtl/common/pimc_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/common/synchronizer.sv",
    "build/eco/rtl/common/sram_sp_256x48.sv",
    "build/eco/rtl/common/sram_sp_256x32.sv",
    "build/eco/rtl/common/sram_sp_64x64.sv",
    "build/eco/rtl/branch/*.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_br",
      "period_ns": 6.451,
      "target_ns": 6.451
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
      "build/eco/rtl/common/pimc_pkg.sv",
      "build/eco/rtl/common/clock_gate.sv",
      "build/eco/rtl/common/reset_sync.sv",
      "build/eco/rtl/common/synchronizer.sv",
      "build/eco/rtl/common/sram_sp_256x48.sv",
      "build/eco/rtl/common/sram_sp_256x32.sv",
      "build/eco/rtl/common/sram_sp_64x64.sv",
      "build/eco/rtl/branch/*.sv",
      "build/eco/rtl/top/*.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_branch0",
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
      "name": "RM_IHPSG13_1P_256x48_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    },
    {
      "name": "RM_IHPSG13_1P_256x32_c2_bm_bist",
      "model": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pimc_branch/config.mk",
    "sdc": [
      "constraints/pimc_branch.func.sdc"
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
