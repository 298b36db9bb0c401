# Wire values of the kit

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give the power layers resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
