# routed hold repair
# The stages before routing judge hold with estimated clock wires, which left misses of 20 to 92 ps once extracted
# (quadrant-route-3). Here the extracted parasitics decide: every endpoint short of the margin takes delay cells at
# its pin while its setup slack stays above the floor, and no other cell moves.
set eco_endpoint_hold 1
# Setup paths still short of the margin take the fastest flavour before the delay cells go in: after routing,
# CLK_Q read -17.9 ps from the link port's request FLIT to the tag table (quadrant-route-4).
set eco_setup_swap_margin 5.0
# The endpoint repair compared slack in ps against margins in seconds up to quadrant-route-5, so it stopped at
# 0 ps whatever the margin, and the setup floor held nothing back. Sign-off then read every register endpoint at
# 0 ps or more (quadrant-signoff-7), so a real 5 ps covers the second extraction. On that database 4,014
# endpoints lay under 10 ps.
set eco_hold_margin 5.0
set eco_setup_floor 15.0
set eco_max_cells 12

# shift, timed at the slow corner in a session of its own
set eco_shift_sdc constraints/quadrant_shift.sdc
set eco_shift_swap_margin 10.0

# slew bounds at the slow corner
# The clock bound keeps the typical corner's 60 ps limit with a few ps for the routing of the new nets, and
# the data bound keeps 20 ps under the kit's 320.
set eco_clock_slew_ps 52.0
set eco_clock_sink_cell BUFx4_ASAP7_75t_L
set eco_clock_slew_rounds {1 2}
set eco_data_slew_ps 300.0

# ports, in the fourth round
# Port registers later than eco_port_skew_ps on their clock's mean take a faster leaf, 5 ps inside sign-off's 50.
# Flat timing counts the ring's input budgets from the mean CLK_R arrival over the vaults' registers too, 105.2 ps
# ahead of the top's own at SS, and read ring_in_valid to the ring node -5.5 ps short of hold there (flat report
# on quadrant-route-6). The ring inputs' endpoints take that offset on top of their margin.
set eco_port_skew_ps 45.0
set eco_port_hold_extra {{ring_in_*} 105.2}
set eco_port_skew_rounds {4}
