# The clock trunk, the region lines and the distribution nets are kept on
# the two layers whose rule they carry. Leaf nets stay on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# M6 and M7 carry little beside the clock and the grid (about 12% and 2% of
# their tracks), so their reserve is lowered to leave room for the rule.
set_global_routing_layer_adjustment M6-M7 0.10

# The clock layer range above does not hold every distribution net: the
# global router gave 14 of the 119 branch nets (each drives clock gates and
# macro clock pads) runs of up to 11 um on M4 and M5 between their pins, with
# and without the other nets routed, while the same nets keep to M6 and M7
# when the signal range itself is M6-M7. The distribution nets are therefore
# routed again on M6 and M7 alone once the stage's repairs are done
# (global_route_post.tcl). The hook is set here so that it belongs to this
# stage's inputs.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [file normalize [info script]]] global_route_post.tcl]

# The stage's repair after the first global route keeps the larger slew margin
# that flow/config.mk gives it (FPE_GRT_SLEW_MARGIN).
set ::env(SLEW_MARGIN) $::env(FPE_GRT_SLEW_MARGIN)
