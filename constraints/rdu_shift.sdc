set core_period 10000
set axi_period 10000

# shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# shift mode bypasses the reset synchronizers, so the resets come from the pins
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rdu_flow.sdc]
