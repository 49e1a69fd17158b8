# Global routes of the global route stage's database for the endpoint
# timing sessions, written as guides to ENDPOINT_GUIDES

# The router weighs each net by its slack, so the routes are made again in a
# session loaded as the stage loads itself, with every mode and corner.
# Routed in a session of the FF corner alone, the tile's worst hold slack
# there came out 0.8 ps lower.
source flow/lib/start.tcl
source flow/lib/scenes.tcl
set clock_tree_built 1
load_stage_scenes global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose
write_guides $::env(ENDPOINT_GUIDES)
