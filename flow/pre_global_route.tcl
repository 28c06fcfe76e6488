# Global route setup

# Keep global routes off M2
# Detailed routing of run r07 left 37,684 violations after its first pass, most of them end-of-line,
# spacing and short markers on M2, where the cell pins are reached. Lower capacity there moves wires
# to M4 and M5, which global route filled to 42% and 17%. Run r10 still had 26,664 markers after the
# first pass at 0.5 and 0.35 on M2 and M3, with M2 at 59% of its reduced capacity and M5 to M7 at 30%,
# 39% and 8%. In run r11, 0.65, 0.5 and 0.35 on M2 to M4 overflowed: 30 rounds of overflow repair
# left 193 nets detoured to three times their length and the setup slack at -283 ps. These figures
# overflowed in 12 places after the first round. The adjustment is set here and not in the floorplan,
# because the placer reads it too and would spread the cells.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.2

# Free the hold delay cells for the repair after global route, as after the tree
unset_dont_use [get_lib_cells */HB*]
