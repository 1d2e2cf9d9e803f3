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
# routes stalled on shorts between nets on every layer at two places: the
# dump selects beside the clock generator, and the column in front of the
# east port stretches' ends at the channel (runs/top_route_t7.rst). Global
# routing counts more free tracks there than the detailed router finds, so
# it gets less capacity in those regions (um; layer adjustments below) and
# takes the nets that only pass through round them. The regions stop a
# routing cell short of the partitions' edges: an adjustment on an edge
# that a partition already closes wraps its capacity round to 65,530
# (GRT-0113, first T12 attempt).
set route_room_regions {
    {1850.0 820.0 2150.0 1060.0}
    {2170.0 780.0 2289.6 1060.0}
}
set route_room_adjustment {Metal2 0.50 Metal3 0.35 Metal4 0.35 Metal5 0.25}
foreach region $route_room_regions {
    foreach {layer adjustment} $route_room_adjustment {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}
