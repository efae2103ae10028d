# Clock tree set-up
# The platform estimates clock wires at 51 ohm/um; the tree runs on M4 and M5,
# so its wires are estimated on M5 (about 19 ohm/um).
set_wire_rc -clock -layer M5
