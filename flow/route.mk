# clock nets keep to the layers that the tree was estimated on
export PRE_GLOBAL_ROUTE_TCL = $(RDU_FLOW)/pre_global_route.tcl

# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# hold repair repeats on the global route before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(RDU_FLOW)/post_global_route.tcl
