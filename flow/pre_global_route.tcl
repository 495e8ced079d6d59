source $::env(RDU_FLOW)/drive_limits.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# the stock repair at global route leaves in_data hold to the hook after it,
# which repairs it at its own margin. Every session that sources this file
# takes the false path off again before it judges or repairs hold itself.
set_false_path -hold -from [get_ports in_data*]

# the stock repair after global route works to the class margins too
source $::env(RDU_FLOW)/margins.tcl
margins_apply
