# ============================================================================
# post_grt.tcl : clock trim, repair and tile-output relays on global routes
# ============================================================================

source $::env(ENGINE_DIR)/clock_tree.tcl
source $::env(ENGINE_DIR)/clock_trim.tcl
source $::env(ENGINE_DIR)/tile_outputs.tcl

set block [ord::get_db_block]

# Incremental global route
# An incremental route cannot rip up the nets that the edits left alone. In
# the release run at commit 35d3c1c it ended congested after the macro clock
# aims and leaf splits, while a full route of the same edited placement had
# no overflow. A congested end therefore routes the whole die again.
proc end_incremental_route {} {
  if {[catch {global_route -end_incremental} message]} {
    if {![string match *GRT-0116* $message]} {
      error $message
    }
    utl::warn FLW 976 "post_grt: incremental route ended with \"$message\", routing the whole die"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

# The stock global route and its repair, kept to restart this script from
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_stock.odb

# Clock trim
global_route -start_incremental
set strays [hang_stray_registers $block]
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
utl::info FLW 963 "post_grt: $strays stray registers moved to leaves"

set target [latest_group $block clk]
foreach pass {1 2 3 4} {
  global_route -start_incremental
  set trimmed [trim_clock_gates $block clk $target 8.0 $::env(CLOCK_DELAY_STEP)]
  detailed_placement
  end_incremental_route
  estimate_parasitics -global_routing
  utl::info FLW 964 "post_grt: pass $pass, $trimmed gates trimmed"
  if {!$trimmed} {
    break
  }
}

global_route -start_incremental
aim_macro_clocks $block clk
set split [split_slow_leaves $block $::env(CLOCK_LEAF_SLEW)]
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
utl::info FLW 965 "post_grt: $split leaf nets split"

# Repair on the trimmed clock
# The edits above leave nets that the estimator holds invalid, and repair
# then stops (EST-0104). A full placement estimate clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
end_incremental_route
estimate_parasitics -global_routing

# Tile-output relays
global_route -start_incremental
set relays [relay_failing_tile_outputs $block]
detailed_placement
end_incremental_route
estimate_parasitics -global_routing
utl::info FLW 935 "post_grt: $relays relays on the failing tile outputs"

# The guides file follows the database
write_guides $::env(RESULTS_DIR)/route.guide
