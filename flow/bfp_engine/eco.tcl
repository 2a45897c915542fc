# ============================================================================
# eco.tcl : timing repair of the routed engine
# ============================================================================

# Input: ECO_INPUT, the detailed-routed database in the results folder.
# Output: ECO_OUTPUT in the results folder, and ECO_REPORT.
#
# The global-route stage repairs before detailed routing moves its wires.
# This stage repairs slew and capacitance, setup in the functional
# view (scan_en held low) and hold in the flow's view (scan_en free, so
# that shift paths are repaired too), places the new and resized cells
# with every other cell held, and routes again only the nets whose pins
# changed or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
puts $report "eco.tcl on [file tail $::env(ECO_INPUT)], [exec date -u +%Y-%m-%dT%H:%MZ]"

# Parasitics
# The routed wires are not read back here. OpenRCX extracts them, but
# read_spef then finds no net whose flat name holds '/' (STA-1650, STA-1648)
# and leaves 15,689 drivers unannotated, with either divider. Repair runs
# instead on the global route's estimate, which the routed database keeps:
# on the global-route database it read the worst setup at -50 ps and hold at -34 ps,
# where sign-off's extraction read -70 ps and -16 ps. Sign-off extracts
# the result afresh. As the estimate read setup 20 ps better than the
# extraction, setup is repaired with 20 ps over the flow's margin.
proc estimate {} {
  estimate_parasitics -global_routing
  return "global-route estimate"
}

# Worst slack of each kind at each corner: setup in the functional view,
# hold in the flow's view
proc slack_line {label} {
  set_case_analysis 0 [get_ports scan_en]
  set fields {}
  foreach corner $::env(CORNERS) {
    lappend fields [format "setup %s %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  }
  lappend fields [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  unset_case_analysis [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    lappend fields [format "hold %s %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  return "[format %-8s $label] [join $fields {, }]"
}

# Each net's pins: instance, pin, master and place
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      lappend pins [list [$instance getName] [[$iterm getMTerm] getName] \
                      [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

puts $report "parasitics [estimate]"
flush $report
puts $report [slack_line before]

set nets_before  [net_signatures $block]
set cells_before [dict create]
foreach instance [$block getInsts] {
  dict set cells_before [$instance getName] [[$instance getMaster] getName]
}

global_route -start_incremental

# Slew and capacitance
repair_design -verbose

# Setup in the functional view. The flow's view also times the tiles'
# scan hops at the compute period, which no mode does with a free scan_en.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -verbose -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 20}] -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Hold in the flow's view
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 100

# New and resized cells are legalized; every other cell is held in place.
set held {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach instance $held {
  $instance setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires and are routed again.
set nets_after [net_signatures $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added   0
set resized 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$instance getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts $report "cells    $added added, $resized resized, $removed removed; $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

if {![design_is_routed]} {
  close $report
  utl::error FLW 990 "eco: nets are left unrouted"
}
set violations [detailed_route_num_drvs]
puts $report "routing  $violations violations after the ECO's detailed route"

estimate
puts $report [slack_line after]
close $report

source $::env(ENGINE_DIR)/supply_rules.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
