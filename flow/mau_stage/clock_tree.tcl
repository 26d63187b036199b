# CLOCK WIRES
# The tree is routed on M4 to M6, mostly M5, whose resistance is far below the platform's
# estimate for clock wires, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5
