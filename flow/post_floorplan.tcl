source $::env(RDU_FLOW)/scan_swap.tcl
source $::env(RDU_FLOW)/checks.tcl
check_constraints
