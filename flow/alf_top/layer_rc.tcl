source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 hold the top's grid; without a resistance the drop analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
