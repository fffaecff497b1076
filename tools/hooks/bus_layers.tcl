# The nets in long_nets are estimated, repaired and routed on BUS_LAYERS.
set_net_routing -layers $::env(BUS_LAYERS) [get_nets $long_nets]
