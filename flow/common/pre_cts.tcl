# ============================================================================
# pre_cts.tcl : clock wire estimate for the tree builder
# ============================================================================

# The platform estimates clock wires at M1-like resistance. The tree routes
# on M4 and M5 (MIN_CLK_ROUTING_LAYER), so the builder sizes it for M5.
set_wire_rc -clock -layer M5
