# The router gets a little more of Metal2 to Metal5 than the placer assumed.
# This clears the last gcell edges that overflow by one track, on Metal3 and
# Metal5 below the context RAM and west of the combiner, where detailed
# routing still has free tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

source [file join [file dirname [info script]] macro_antennas.tcl]
