# ftm_engine on ASAP7, ORFS design configuration

export DESIGN_NAME     = ftm_engine
export DESIGN_NICKNAME = ftm_engine
export PLATFORM        = asap7

FTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FTM_FLOW := $(FTM_ROOT)/flow
export FTM_ROOT

# sources
ifeq ($(strip $(FTM_RTL_FILES)),)
  $(error FTM_RTL_FILES is empty: run the flow from the top-level Makefile, which reads design.json)
endif
export VERILOG_FILES      = $(FTM_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FTM_FLOW)/flow.sdc
# ORFS unsets SDC_FILE after synthesis, and POST_CTS_TCL reads the constraints again.
export FTM_SDC            = $(SDC_FILE)

# kit and corners
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export FTM_RAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FTM_RAM_LIB)
# The SRAM view is typical only, so both corners read it, after the cells to keep ps and fF.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FTM_RAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FTM_RAM_LIB)
export NUM_CORES       = 8
export OR_SEED         = 42

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

include $(FTM_FLOW)/synth.mk
include $(FTM_FLOW)/floorplan.mk
include $(FTM_FLOW)/place.mk
include $(FTM_FLOW)/cts.mk
include $(FTM_FLOW)/route.mk
