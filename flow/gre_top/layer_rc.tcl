# M8 and M9 carry only the supply mesh, and the platform gives them no resistance,
# which stops the drop analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
