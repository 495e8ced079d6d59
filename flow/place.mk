export PRE_IO_PLACEMENT_TCL = $(RDU_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RDU_FLOW)/post_global_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(RDU_FLOW)/post_detail_place.tcl

# the select nets of the decode's port registers get trees of their own
# before detailed placement, see the hook
export PRE_DETAIL_PLACE_TCL = $(RDU_FLOW)/select_trees.tcl
export RDU_SELECT_TREES = u_decode.port_*

# design repair splits nets over the flow's fanout limit, and repairs slew
# and load with margins: in run p6 the routed slew of long nets came out up
# to 50% over the estimate of global route, where repair had met the limit
export PRE_RESIZE_TCL = $(RDU_FLOW)/drive_limits.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# gates of the column pipeline, clocked early by design: their first stage
# captures in_data, and the stages behind it copy it with no logic between.
# The chains are ordered by them here, and the clock tree stage balances them.
export RDU_EARLY_GATES = *.u_gate_c1.* *.u_gate_c2.* *.u_gate_c3.* *.u_gate_c4.*
