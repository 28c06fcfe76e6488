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
# The placement estimate of r10's clock nets, at the M5 figure the flow then used, read the leaf nets'
# resistance at 0.75 and their capacitance at 0.91 of extraction, and the other clock nets' at 0.89
# and 1.02. These figures bring the leaves within 7% and keep the trunk within 12% over. Data nets over
# 30 um read 0.75 to 0.98 of extraction at the platform's figures, and 0.85 to 1.16 at these.
set_wire_rc -signal -resistance 4.3E-02 -capacitance 0.197
set_wire_rc -clock -resistance 2.5E-02 -capacitance 0.180

# Give the supply mesh layers a resistance, which the platform leaves out and power analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
