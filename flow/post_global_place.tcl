source $::env(RDU_FLOW)/checks.tcl

# buffers from timing-driven placement join the supply nets
global_connect

check_constraints
check_macros
check_supplies 1

# chains are stitched by location once the flops have their places
source $::env(RDU_FLOW)/scan_chains.tcl
