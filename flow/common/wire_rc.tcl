source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree's upper levels are
# routed on M4 and above, so the estimate takes M5's values (19 ohm/um).
set_wire_rc -clock -layer M5
