# fanout limit of the flow's design repair
# the routed layout of run p6 had its slew misses on a few nets of 53 to 103
# loads that the repair had left whole, and whose wires, once routed, were
# longer than estimated (up to 0.5 ns at the far loads). Nets of more loads
# than this are split into buffer trees at placement, after the clock tree and
# after global route. Only the flow sets it: sign-off holds the Liberty's
# limits.
set_max_fanout 24 [current_design]
