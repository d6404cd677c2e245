set_net_routing -layers [join $clock_trunk_layers -] [get_nets $trunks]
