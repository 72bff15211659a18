# Revision B's spine is 52.92 um high and carries the buses along it on the
# horizontal layers. Above M3 no cell pin needs access, so those layers keep
# a smaller share of their tracks back from global routing than the
# platform's 25%. Set before global routing only, so that placement still
# judges congestion with the platform's share.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
