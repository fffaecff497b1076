# The nets in trunk_nets are estimated and routed on TRUNK_LAYERS.
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
