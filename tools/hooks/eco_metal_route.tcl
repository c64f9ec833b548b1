# nets that the patch creates are held to the change's layers; nets that keep wires are left free,
# or the router would route them anew
set_net_routing -layers $::eco_signal_layers [lmap name $::created { get_nets $name }]
