export PRE_CTS_TCL = $(RDU_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# timing repair runs after the constraints are read again in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RDU_FLOW)/cts.tcl

# the early groups aim this much before the mean register arrival, at SS and
# at FF (ps)
export RDU_EARLY_PS = 30 18

# clk_axi aims at the clk mean plus this, at SS and at FF (ps), to make up
# for the estimate of the clk tree's wire, see the clk_axi step of the hook
export RDU_AXI_OFFSET_PS = -10 3

# hold repair aims this far past the constraint (ps), which carries 8 ps of
# hold uncertainty already: on the 100 worst hold endpoints of run p6 at the
# fast corner, the routed slack fell 3.5 to 13.1 ps below the estimate at
# global route (the SRAM write data 4.6 to 13.1), see the run record of the
# correlation
export HOLD_SLACK_MARGIN = 15
# in_data paths to their capture registers, whose routed hold fell at most
# 5.3 ps below the estimate in run p8
export RDU_INGRESS_HOLD_MARGIN = 6

# the sram clock buffers stand just outside the macro halo
export RDU_MACRO_HALO = $(MACRO_PLACE_HALO)
