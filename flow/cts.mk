export PRE_CTS_TCL = $(RDU_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# timing repair runs after the constraints are read again in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDU_FLOW)/cts.tcl

# the sdc carries 8 ps of hold uncertainty already, and most shift paths
# miss a 10 ps margin by less than 4 ps, so the margin is kept small
export HOLD_SLACK_MARGIN = 4

# the sram clock buffers stand just outside the macro halo
export RDU_MACRO_HALO = $(MACRO_PLACE_HALO)
