# ============================================================================
# post_cts.tcl : constraints read again on the built tree, then repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built. The stage runs with
# SKIP_CTS_REPAIR_TIMING = 1, so this is the stage's only timing repair.
# SDC_FILE is unset by this stage, so the path comes as POST_CTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
repair_timing_helper {*}[env_var_or_empty POST_CTS_REPAIR_ARGS]

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
