source [file join [file dirname [info script]] padding.tcl]

# LAYERS
# The clock trunk's guides stay on met3 and met4.
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4

# CAPACITY
# met1 and met2 keep room for pin access in the dense centre of the band.
# met4 already gives up one track in four to the reserved chip tracks.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
