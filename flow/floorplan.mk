# outline of a 5:1 strip, with the core on the row and site grid
export DIE_AREA = 0 0 324.0 64.8
export CORE_AREA = 1.08 1.08 322.92 63.72

export PRE_FLOORPLAN_TCL = $(RDU_FLOW)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(RDU_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RDU_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(RDU_FLOW)/tapcell.tcl
export PDN_TCL = $(RDU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(RDU_FLOW)/post_pdn.tcl

# setup repair aims this far past the constraint at every stage (ps), for every
# path outside the classes of the clock tree stage, derived in the plan from
# run p11's correlation
export SETUP_SLACK_MARGIN = 24
