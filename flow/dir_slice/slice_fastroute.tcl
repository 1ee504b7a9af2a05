# The strip's east-west buses take M2, M4 and M6. M6, the widest of them, is derated less than the platform's
# 25%, because its pitch leaves the detailed router room. With 25% on every layer the first global route of the
# slice overflowed on M6 between the overflow and the second bank.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
