# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Signals stay on Metal2 to Metal5. Clock trunks, the nets that reach no
# register or SRAM clock pin, run on Metal5 and TopMetal1, which also carries
# the supply pins. TopMetal2 is left to the parent.
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# share of its tracks free.
set_global_routing_layer_adjustment Metal2      0.65
set_global_routing_layer_adjustment Metal3      0.50
set_global_routing_layer_adjustment Metal4      0.15
set_global_routing_layer_adjustment Metal5      0.15
