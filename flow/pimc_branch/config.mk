export DESIGN_NAME = pimc_branch
export DESIGN_NICKNAME = pimc_branch
MEMORIES = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
export DIE_AREA = $(PIMC_BRANCH_DIE_AREA)
export CORE_AREA = $(PIMC_BRANCH_CORE_AREA)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl

# routing: Metal1 to Metal5, supply pins on TopMetal1 for the top's grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# four chains on the branch clock
export SCAN_CHAINS = clk_br:0,1,2,3
