# ROUTING RESOURCES
# At the platform's 25% reduction of every layer, the incremental route after timing repair overflowed
# in the RPF gap and in the spine above it, where the OIF walk's context buses cross (GRT-0116).
set_global_routing_layer_adjustment M2-M7 0.15
