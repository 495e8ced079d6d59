source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the supply layers no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
