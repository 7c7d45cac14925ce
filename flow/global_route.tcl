# The router gets a little more of Metal2 to Metal4 than the placer assumed,
# which clears the last few gcell edges that overflow west of the combiner.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1

source [file join [file dirname [info script]] macro_antennas.tcl]
