# ============================================================================
# trade.tcl : threshold voltage steps on the routed tile
# ============================================================================

# Two sessions (TRADE_STEP). The extract session writes the routed
# extraction of 5_3_fillcell.odb and leaves the database alone, since an
# extraction drops the router's patches from the wires it reads. The trade
# session reads that extraction and steps every cell of a path within the
# setup margin from R to L to SL threshold voltage, while hold through the
# cell at FF keeps its margin. Each step keeps the cell's footprint, so every
# wire stands and the result needs no route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_DIR)/threshold_steps.tcl

load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_trade.spef

# ----------------------------------------------------------------------------
# Extract session
# ----------------------------------------------------------------------------

if {$::env(TRADE_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# ----------------------------------------------------------------------------
# Trade session
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Every driver with a net must be annotated. The tree's dummy loads
# (clkload*) drive no net and have no parasitics.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set missed {}
foreach line [lrange [split $listing "\n"] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [regexp {^Found \d+} $pin]} {
    continue
  }
  set pin_object [get_pins -quiet $pin]
  if {![llength $pin_object]} {
    lappend missed $pin
    continue
  }
  set net [[sta::sta_to_db_pin $pin_object] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend missed $pin
  }
}
if {[llength $missed]} {
  utl::error FLW 942 "trade: [llength $missed] drivers with a net unannotated, first [lindex $missed 0]"
}
utl::info FLW 941 "trade: [slack_line before]"

set masters_before [dict create]
foreach instance [$block getInsts] {
  dict set masters_before [$instance getName] [$instance getMaster]
}
set steps [step_path_thresholds $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)]
utl::info FLW 941 "trade: [slack_line after]"
utl::info FLW 943 "trade: $steps threshold voltage steps"

# Footprint guard
foreach instance [$block getInsts] {
  set old [dict get $masters_before [$instance getName]]
  set new [$instance getMaster]
  if {$old ne $new && ([$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight])} {
    utl::error FLW 944 "trade: [$instance getName] changed footprint from [$old getName] to [$new getName]"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_4_trade.odb
