# ============================================================================
# post_grt.tcl : relays on the failing tile outputs after global route
# ============================================================================

source $::env(ENGINE_DIR)/tile_outputs.tcl

set block [ord::get_db_block]
global_route -start_incremental
set relays [relay_failing_tile_outputs $block]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 935 "post_grt: $relays relays on the failing tile outputs"

# The guides file follows the database
write_guides $::env(RESULTS_DIR)/route.guide
