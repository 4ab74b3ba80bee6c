source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
