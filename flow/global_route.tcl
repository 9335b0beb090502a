# LAYER CAPACITY
# At the platform's 25% adjustment the first global route of the clocked
# design ended with 7 overflowed edges, all around one spot of the centre band,
# with no layer above 62% use. 20% gives the router those few tracks.
set_global_routing_layer_adjustment M2-M7 0.20
