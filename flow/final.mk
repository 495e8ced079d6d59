# config.mk is a synthesis input, so the routing settings come in here
include $(RDU_FLOW)/route.mk

# the buffer macro has no layout of its own
export GDS_ALLOW_EMPTY = fakeregfile_128x64

export POST_FINAL_REPORT_TCL = $(RDU_FLOW)/final_report.tcl
