source $::env(RDU_FLOW)/checks.tcl

# repair buffers join the supply nets
global_connect

check_macros
check_supplies
