# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the final report's drop analysis (PSM-0021). The
# values are the extraction rules' sheet figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
