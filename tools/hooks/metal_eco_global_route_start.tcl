# the changed nets of a metal-only ECO keep to the layers that it may change
set_net_routing -layers $::env(ECO_LAYERS) $::routed_nets
puts "metal ECO: [llength $::routed_nets] nets routed on $::env(ECO_LAYERS)"
