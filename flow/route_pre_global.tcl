# ROUTING RESOURCES
# At the platform's 25% reduction of every layer, the incremental route after timing repair overflowed
# in the RPF gap and in the spine above it, where the OIF walk's context buses cross (GRT-0116), and at
# 15% global routing filled gcells that detailed routing could not realise (run E). Both came from the
# field registers of the walk's contexts, packed to about 100% above OIF bank 0 (run record "Station
# registers and the routing cluster over the OIF walk"). With those spread, global routing at 30% had no
# overflow, 0.8% more wire than at 15% and setup within 2.2 ps of it at SS (run F), and guides that
# leave detailed routing the room it needs.
set_global_routing_layer_adjustment M2-M7 0.30
