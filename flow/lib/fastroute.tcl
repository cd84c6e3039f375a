# Signals stay on Metal2 to Metal5, below the supply layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# With tracks on the cells' grid, a capacity reduction of 0.3 on every signal layer keeps detailed
# routing short.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
