# Engine parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The mesh layers get the extraction rules' resistance, so that the grid
# analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
