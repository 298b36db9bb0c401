# Tile routing layers, one layer too high for the top's strip
set_routing_layers -signal M2-M7 -clock M4-M6
