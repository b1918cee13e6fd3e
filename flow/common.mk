export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# outline and the placement written from it for this level
OUTLINE_DIR ?= $(FLOW_DIR)/floorplan
include $(OUTLINE_DIR)/$(DESIGN_NAME).mk
FLOORPLAN_BUILD ?= $(PROJECT_DIR)/build/flow/$(DESIGN_NAME)/floorplan

# netlist and constraints
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc

# corners, with each memory's views at both
export CORNERS = slow fast
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LEFS += $(MEMORY_LEFS)
export ADDITIONAL_GDS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/gds/$(memory).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_typ_1p20V_25C.lib)

# cells' Liberty: the layout is repaired against the PDK's revision, whose pin capacitance ranges reach 15% over
# the nominal pin load at the slow corner on average and 15% under it at the fast one, where the platform's copy
# reaches 4%; its tables are the same, so a layout that meets it meets the copy that sign-off reads, and the views
# and final reports are written from that copy (SIGNOFF_CELLS)
CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# clock plan: the memories' clocks and those of the registers behind their read data run this far ahead of
# the other registers, in ns; placement sees them as ideal latency, the tree builds them
export CLOCK_MEMORY_ADVANCE = 0.9
export CLOCK_READ_ADVANCE = 0.3

# wire and via values of the estimates and the extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export MACRO_PLACE_HALO = $(OUTLINE_HALO) $(OUTLINE_HALO)
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_BUILD)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/memory_registers.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_BUILD)/pins.tcl

# scan: flops become their scan twins after the floorplan, and chains are stitched by location
include $(FLOW_DIR)/scan.mk
export SCAN_CELLS
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# placement, and the setup repair after it
export PLACE_DENSITY_LB_ADDON = 0.15
export PLACE_SETUP_MARGIN = 0.05

# clock tree, routing and the finished layout
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
