export RDU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export RDU_ROOT := $(abspath $(RDU_FLOW)/..)

export PLATFORM = asap7
export DESIGN_NAME = rdu
export DESIGN_NICKNAME = rdu

RTL_DIR ?= $(RDU_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(RDU_ROOT)/constraints/rdu_flow.sdc

# the flow drops SDC_FILE before the clock tree stage
export RDU_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(RDU_FLOW)/rc.tcl

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(RDU_FLOW)/synth.mk
include $(RDU_FLOW)/floorplan.mk
include $(RDU_FLOW)/place.mk
include $(RDU_FLOW)/cts.mk
include $(RDU_FLOW)/final.mk
