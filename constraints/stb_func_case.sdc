# Store buffer, function mode at sign-off

# Hold scan enable low. The flow leaves it free, so that its repair also covers the shift paths.
set_case_analysis 0 [get_ports scan_en]
