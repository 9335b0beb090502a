# ROUTING RESOURCES
# The north band overflows on the horizontal layers M4 and M6, which hold no
# cell pins, while M7 is less than a fifth used. Their reserve is cut from
# the platform's 0.25 so that a 0.57 um gcell offers one more track on each
# (M4 9 of 11, M6 7 of 8). The values are kept in the database for the
# incremental routes that follow.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10
