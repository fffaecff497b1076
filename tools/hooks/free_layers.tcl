# The nets in signal_nets may take every routing layer again.
set_net_routing -reset [get_nets $signal_nets]
