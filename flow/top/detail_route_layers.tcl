# The global router had M8 at no capacity, so that M7 stays open over the
# tiles; detailed routing keeps every signal on M2 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
