# Layer parasitics

# Signal layers from the extraction of run r10
# Fitted on the routed lengths of the 7,300 data nets over 30 um against sign-off's SPEF, and raised by
# 11%, because global routing estimates those nets shorter than they are routed, on other layers and
# without vias. With the raise, the estimate on r10's global routes meets the extraction on every net
# over 10 um within a few percent. The platform's figures, correlated on other designs, put the nets
# over 60 um 8% under extraction and those under 10 um 46% over it (runs/r11_estimates.rst).
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.43E-02 -capacitance 0.134
set_layer_rc -layer M3 -resistance 3.59E-02 -capacitance 0.152
set_layer_rc -layer M4 -resistance 1.95E-02 -capacitance 0.212
set_layer_rc -layer M5 -resistance 1.94E-02 -capacitance 0.196
set_layer_rc -layer M6 -resistance 1.22E-02 -capacitance 0.221
set_layer_rc -layer M7 -resistance 1.19E-02 -capacitance 0.179
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Wires before global routing, from the same extraction
# Clock wires run mostly on M2 to M4 (77% of their length in run r10) and extracted at 43 ohm/um and
# 0.174 fF/um. The earlier estimate on M5 alone (19 ohm/um) left leaf slew and latency short.
set_wire_rc -signal -resistance 4.3E-02 -capacitance 0.197
set_wire_rc -clock -resistance 4.5E-02 -capacitance 0.183

# Give the supply mesh layers a resistance, which the platform leaves out and power analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
