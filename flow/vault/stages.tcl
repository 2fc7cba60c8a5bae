# repair margins in ps, and the share of tracks kept back from global routing
set setup_margin 5
set hold_margin 5
set routing_adjustment 0.25
