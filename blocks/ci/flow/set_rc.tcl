source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on
# M4 and above, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
