# Global routing capacity

# Keep room on the lower layers for pin access
# Metal2 and Metal3 carry the pin access under the cells, so they keep the
# most room in reserve. Metal2 keeps a reserve of 0.2 in the die margins
# beside and above the core, which hold no cells, and 0.2 with a further
# 0.56 over the core, about the 0.65 of the rest of the layers' plan. With
# 0.65 everywhere the vertical nets that pass the macro columns on their
# outer side overflowed the 10 um margin.
set_routing_layers -signal [flow_env ROUTE_LAYERS] -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_span [lmap value [list [$core xMin] [$die yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
set_global_routing_region_adjustment $core_span -layer Metal2 -adjustment 0.56
