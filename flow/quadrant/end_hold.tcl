# hold at the endpoints, before routing
# After the quadrant's tree the hold repair left scan hops 100 ps short, where neighbouring registers of a chain
# hang on distant leaves, and ring input registers 30 ps short, and at global routing it made no progress in an
# hour (quadrant-route-3). Delay cells go in front of every short endpoint whose setup slack stays above 100 ps.
set ::end_hold_setup_floor_ps 100.0
