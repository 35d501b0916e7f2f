# holme_lbc before global routing
#
# With M7 as its top layer, the global router takes the whole area of a hard
# macro as blocked on M7, although the partition's abstract obstructs only M1
# to M6. Every M7 gcell over the column read full before a net was routed,
# and the long north-south nets ran in the 10 um margins on M3 to M5. Given
# M8 and M9 as well, it leaves M7 over the partitions free, so global routing
# runs on M2 to M9 with no capacity on M8 and M9, which carry only power.
# Detailed routing is held to M7 again (detail_route_start.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M9 -clock $::env(MIN_CLK_ROUTING_LAYER)-M9
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M8-M9 1.0

# M7 without the 25% margin
# Over the column M7 is the only routing layer, its straps take about a third
# of it, and only the long north-south nets use it there.
set_global_routing_layer_adjustment M7 0.0

# Repair at global route with the shift hops apart
source $::env(FLOW_LIB)/scan_hold.tcl
