# Routing layers of a metal-only change

# Hold the nets of the change to the changed layers
# Only the ways into pins may leave the range, so the held layers above it
# keep every wire and via of the start layout.
set_net_routing -layers $::eco_layers [get_nets $::eco_nets]
puts "flow: [llength $::eco_nets] nets of the change held to $::eco_layers in routing"
