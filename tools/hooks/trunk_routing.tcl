# Clock trunk layers

# Hold the trunk nets to their layers through routing and repair
set_net_routing -layers $trunk_layers [get_nets $trunk]
