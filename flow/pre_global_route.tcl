# Global route setup

# Free the hold delay cells for the repair after global route, as after the tree
unset_dont_use [get_lib_cells */HB*]
