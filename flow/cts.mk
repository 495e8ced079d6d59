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

# repair margins by path class past the constraints (ps), derived in the
# plan from run p11's correlation: hold for every path not named below
export HOLD_SLACK_MARGIN = 14
# in_data paths to their capture registers
export RDU_INGRESS_HOLD_MARGIN = 6
# classes by the cells that capture them, as pattern and margin pairs: setup
# of the decode and the tracker, hold of the sram inputs
export RDU_SETUP_CLASSES = u_decode.* 47 u_tracker.* 32
export RDU_HOLD_CLASSES = u_column_*.u_sram.u_macro 24
# clock uncertainty of the constraints, setup and hold, which a class's pin
# uncertainty replaces
export RDU_CLOCK_UNCERTAINTY = 28 8

# the sram clock buffers stand just outside the macro halo
export RDU_MACRO_HALO = $(MACRO_PLACE_HALO)
