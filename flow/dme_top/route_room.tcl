# ============================================================================
# route_room.tcl : dme_top global-routing capacity, shared by routing and ECO
# ============================================================================
# The channels between the partitions are 49 um high, and every net from the
# centre column to the west or east ports runs through one of them. The
# stock adjustments (0.5 on Metal3) left too few horizontal tracks there.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# Runs T9 and T10a routed globally without overflow, but their detailed
# routes stalled on shorts between nets on every layer, most at the two 4:1
# dump selects beside the clock generator, where the 576 dump wires from all
# four partitions end, and at the east stretches' ends (runs/top_route_t7.rst).
# Less global-routing capacity in those regions was tried and left overflow
# after 100 rounds: 15,017 with both regions (run T12a), 1,581 with the
# selects' region alone at 0.45, 0.30, 0.30 and 0.15 on Metal2 to Metal5
# (run T13). The list of regions (um) is therefore empty; a region must stop
# a routing cell short of the partitions, since an adjustment on an edge that
# a partition already closes wraps its capacity round to 65,530 (GRT-0113).
set route_room_regions {}
set route_room_adjustment {Metal2 0.45 Metal3 0.30 Metal4 0.30 Metal5 0.15}
foreach region $route_room_regions {
    foreach {layer adjustment} $route_room_adjustment {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}
