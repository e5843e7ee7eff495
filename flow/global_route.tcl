# The clock trunk, the region lines and the distribution nets are kept on
# the two layers whose rule they carry. Leaf nets stay on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# M6 and M7 carry little beside the clock and the grid (about 12% and 2% of
# their tracks), so their reserve is lowered to leave room for the rule.
set_global_routing_layer_adjustment M6-M7 0.10
