# Routing layers and global-route margins, for the routing and ECO stages

# Keep signals off M1, which holds the cell pins and rails, and off M8 and M9, which
# carry power. The clock starts at M4 to stay on the low-resistance layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve more of M2 and M3, because M2 also holds the rail vias and most pin access and
# M3 the stacks up to the pins. The upper layers keep the detailed router's usual margin.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
