source $::env(RDU_FLOW)/checks.tcl
check_supplies 1
