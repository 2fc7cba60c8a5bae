# repair margins in ps, and the share of tracks kept back from global routing
set setup_margin 5
set hold_margin 5
set routing_adjustment 0.2
# M2 and M3 carry the pin access under the cells, which made most of the vault's detailed-routing time
set routing_layer_adjustments {M2 0.5 M3 0.4}
