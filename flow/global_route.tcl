# global route layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 keeps room for pin access. The channel mouths need the upper layers nearly full, which
# the router fills.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10
