# ====================================================================
# routing.tcl
# Routing layers and global route capacity
# ====================================================================

# TopMetal2 belongs to the chip, so the block routes up to TopMetal1.
# Metal1 carries the cell pins and rails only.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Reductions are kept small, because the segment pairs block Metal1 to
# Metal4 over a quarter of the core and every other wire must share what
# is left. Metal2 keeps the largest share for pin access.
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.10
