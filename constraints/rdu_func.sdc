# functional mode keeps scan shift off
set_case_analysis 0 [get_ports scan_en]

# functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rdu_flow.sdc]
