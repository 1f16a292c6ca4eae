# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires at M5
# The platform prices clock wires at 51 ohm/um. The tree is routed from M4 upwards, and M5 has about 19.
set_wire_rc -clock -layer M5
