# ============================================================================
# global_place.tcl : scan chains stitched after global placement
# ============================================================================

# Chains follow the placed flops, and placement-stage repair then buffers
# the new chain nets with the rest.
source $::env(COMMON_DIR)/scan_stitch.tcl
global_connect
