# repair margins in ps, and the share of tracks kept back from global routing
set setup_margin 5
# Hold is repaired 10 ps beyond zero. With 5 ps, sign-off's extraction left one scan hop 0.8 ps short at FF
# (vault-signoff-3), and a block's hold reads a few picoseconds worse at the top than alone.
set hold_margin 10
set routing_adjustment 0.25
# M3 and M5 are the vault's only vertical layers and carry every south-edge pin into the core
set routing_layer_adjustments {M3 0.1 M5 0.1}
