# Global route setup

# Keep global routes off M2
# Detailed routing of run r07 left 37,684 violations after its first pass, most of them end-of-line,
# spacing and short markers on M2, where the cell pins are reached. Lower capacity there moves wires
# to M4 and M5, which global route filled to 42% and 17%. The adjustment is set here and not in the
# floorplan, because the placer reads it too and would spread the cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# Free the hold delay cells for the repair after global route, as after the tree
unset_dont_use [get_lib_cells */HB*]
