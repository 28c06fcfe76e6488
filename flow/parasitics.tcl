# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5. The platform's figure of 51 ohm/um is nearly three times what M5 has.
set_wire_rc -clock -layer M5

# Give the supply mesh layers a resistance, which the platform leaves out and power analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
