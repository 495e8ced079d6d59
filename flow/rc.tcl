source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives the supply layers no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# clock wires are estimated with M6's resistance and capacitance
# on run p8's placement, M6 brought the estimated mean arrival within 9.9 ps
# (SS) and 3.1 ps (FF) of the extraction, where M5 was 24.3 and 13.0 ps late
# and the platform's clock wire 75 ps late, with the same 4 ps scatter from
# group to group
set_wire_rc -clock -layer M6
