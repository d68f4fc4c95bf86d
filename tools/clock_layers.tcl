# Clock layers of the upper clock nets

# Keep the upper clock nets on Metal4 and Metal5 in detailed routing too
# The router's timing lets a net leave its guides' layers, and routed run 7
# took a 3.36 um jog of one upper clock net on Metal3. Only the ways into
# pins may leave the range.
set_net_routing -layers Metal4-Metal5 [get_nets $::clock_rule_nets]
puts "flow: [llength $::clock_rule_nets] upper clock nets held to Metal4-Metal5 in routing"
