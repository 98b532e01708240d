# Routing layers

# Keep signals on M2 to M7
# M8 and M9 carry only the supply straps, and M1 is left to the cells' own pins. Clock trunks take the upper half,
# where the tree's wire estimate put them.
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold back a fifth of each layer for detailed routing
# At the platform's quarter, M6 between its supply straps ran a track short at the mouth of the link SRAMs' pins.
set_global_routing_layer_adjustment M2-M7 0.2
