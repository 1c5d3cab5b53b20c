# =============================================================================
# fastroute.tcl : global routing layers and capacity
# =============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 keeps the largest reserve, because crowding it slows detailed
# routing most.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15

# Reserves of the outline
source $::env(OUTLINE_TCL)
if {[dict exists $::fp route_reserve]} {
    foreach entry [dict get $::fp route_reserve] {
        lassign $entry box layer adjustment
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
}
