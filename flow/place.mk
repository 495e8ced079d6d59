export PRE_IO_PLACEMENT_TCL = $(RDU_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RDU_FLOW)/post_global_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(RDU_FLOW)/post_detail_place.tcl
