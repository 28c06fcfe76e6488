# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# Rails on M1 and M2, sparse straps on M5 and M6, and the mesh on M8 and M9 with the block pins on M9.
# M6 and M8 both run east to west, so the mesh comes down to the vertical M5 straps. M8 repeats every
# 10.8 um, so that a strap of each supply crosses every 16.8 um tall macro, and M9 likewise, so that
# no point of M8 is more than 5.4 um from a block pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts of the stacks down from the mesh. The default arrays put V6 cuts 34 nm apart, and the
# rules want 45; V8 arrays break the spacing rule likewise. The stacks from M5 to M8 are at most five
# cuts tall: their M6 pads took the full 1.6 um height of the M8 strap, and M6, a horizontal layer, may
# be at most 640 nm tall (rule M6.W.2, 79 markers in run r10).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Straps on M5 cross the M4 supply pins of every macro and join the M6 straps above.
# Stacks from those straps to the M8 mesh give each macro its own short path to the block pins. Without
# them its current ran along M6 to the core's M5 straps beside it (9% drop at the macro pins in run r10).
# The straps are 0.312 um wide, since at 0.12 um they alone took about 1% of drop at 2.5 mW a macro.
# Their via arrays keep the same spaced cut pitch as the stacks of the core.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_32x46 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro -layer M5 -width 0.312 -spacing 0.096 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macro -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 5
