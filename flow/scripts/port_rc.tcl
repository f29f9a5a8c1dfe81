# Wire values for estimates: the platform's, but clock wires at M5's values,
# since the tree is routed on M4 and M5 and not at the platform's 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
