# timing repair runs after the constraints are read again in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDU_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 10
