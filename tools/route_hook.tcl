# Trunk layers for the router

# laypnr holds chosen nets to a layer range with its own set_net_routing.
set_net_routing -layers [join $rules_trunk_layers -] [lmap net $trunk {$net getName}]
puts "route: trunk held to [join $rules_trunk_layers -] by set_net_routing"
