source $::env(PLATFORM_DIR)/setRC.tcl

# the platform estimates clock wires at 51 ohm/um, while M5, where the tree runs, has 19
set_wire_rc -clock -layer M5
