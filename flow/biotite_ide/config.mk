export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/biotite_ide

include $(PROJECT_DIR)/flow/lib/asap7.mk
include $(BLOCK_DIR)/sources.mk

export DESIGN_NAME     = biotite_ide
export DESIGN_NICKNAME = biotite_ide

# HARDENED BLOCKS AND MACROS
# The partitions come in as their placed abstracts, one Liberty view a corner.
block_view = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base/$(1)$(2)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(call block_view,cipher_lane,.lef) $(call block_view,ghash_unit,.lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(call block_view,cipher_lane,_SS.lib) $(call block_view,ghash_unit,_SS.lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) \
  $(call block_view,cipher_lane,_FF.lib) $(call block_view,ghash_unit,_FF.lib)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) \
  $(call block_view,cipher_lane,_TT.lib) $(call block_view,ghash_unit,_TT.lib)

# SYNTHESIS
# The partitions' RTL is left out: their Liberty views stand for them.
export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/,$(biotite_ide_rtl))
export SDC_FILE         = $(PROJECT_DIR)/constraints/biotite_ide.func.sdc
export BLOCK_SDC        = $(SDC_FILE)

# SCAN
# The reset synchronizer stays off the chains.
export SCAN_CHAINS  = 22
export SCAN_EXCLUDE = u_reset_sync.*
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
export PRE_FLOORPLAN_TCL    = $(BLOCK_DIR)/outline.tcl
export FOOTPRINT_TCL        = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/lib/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/regions.tcl
export PDN_TCL              = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL         = $(BLOCK_DIR)/bumps.tcl

# PLACEMENT
# Timing-driven placement puts the buffers of its trial repair outside every region, which
# crowds the pin strips past 100%. Routability-driven placement inflated the band's cells by
# 60% and stalled at 12% overflow until it diverged (GPL-0305). Repair after placement keeps
# the buffers where they belong, and the global route judges the band.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(BLOCK_DIR)/drop_regions.tcl
export HOLD_SLACK_MARGIN      = 10
