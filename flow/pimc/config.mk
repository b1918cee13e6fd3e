export DESIGN_NAME = pimc
export DESIGN_NICKNAME = pimc
MEMORIES = RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the partition's hand-off views, written from its routed layout
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/pimc_branch/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/pimc_branch.lef
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/pimc_branch.gds
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/pimc_branch_slow.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/pimc_branch_typ.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/pimc_branch_fast.lib

# floorplan
export DIE_AREA = $(PIMC_DIE_AREA)
export CORE_AREA = $(PIMC_CORE_AREA)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# routing: Metal1 to TopMetal1, supplies on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# chains 0 to 15 run through the partitions
export SCAN_CHAINS = clk_core:16,17,18,19 clk_tx:20 clk_rx:21 clk_reg:22
