# ============================================================================
# eco.tcl : timing repair and reroute of the routed engine
# ============================================================================

# The stage runs as separate sessions (ECO_STEP): repair, route and
# finish, then touch, reroute and refinish in rounds (ECO_ROUND 1, 2 and
# so on), then mend, mendroute and mendfinish in rounds (MEND_ROUND 1, 2
# and so on). Each reads the database that the one before wrote. A touch
# round mends the routed database before it on its extraction and routes
# the die again; round N writes 5_(4+N)_touch.odb. A mend round changes
# only what fails on the last touch or mend round's extraction, keeps
# every other net's wires and routes only the nets without wires; mend
# round N after touch round R writes 5_(4+R+N)_mend.odb.
source $::env(SCRIPTS_DIR)/load.tcl

set step  $::env(ECO_STEP)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set mend_round [expr {[info exists ::env(MEND_ROUND)] ? $::env(MEND_ROUND) : 1}]
set touch "5_[expr {4 + $round}]_touch"
set before [expr {$round == 1 ? "5_4_eco.odb" : "5_[expr {3 + $round}]_touch.odb"}]
set mend "5_[expr {4 + $round + $mend_round}]_mend"
set mended_before [expr {$mend_round == 1 ? "${touch}.odb" : "5_[expr {3 + $round + $mend_round}]_mend.odb"}]
set databases [dict create \
  repair     {5_2_route.odb      5_4_eco_repair.odb} \
  route      {5_4_eco_repair.odb 5_4_eco_route.odb} \
  finish     {5_4_eco_route.odb  5_4_eco.odb} \
  touch      [list $before ${touch}_edit.odb] \
  reroute    [list ${touch}_edit.odb ${touch}_route.odb] \
  refinish   [list ${touch}_route.odb ${touch}.odb] \
  mend       [list $mended_before ${mend}_edit.odb] \
  mendroute  [list ${mend}_edit.odb ${mend}_route.odb] \
  mendfinish [list ${mend}_route.odb ${mend}.odb] \
  split      [list $mended_before ${mend}_edit.odb] \
  trade      [list ${mend}.odb ${mend}_trade.odb]]
lassign [dict get $databases $step] input output

load_design $input 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) [expr {$step eq "repair" ? "w" : "a"}]]
puts $report "eco.tcl $step on $input, [exec date -u +%Y-%m-%dT%H:%MZ]"
flush $report

proc stop {code message} {
  close $::report
  utl::error FLW $code "eco: $message"
}

proc note {line} {
  puts $::report $line
  flush $::report
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed wires are extracted and read back as the final report reads
# them (final_rc.tcl). The netlist's flat names hold '/', which read_spef
# takes for the divider (15,689 drivers unannotated on engine-drt-2), so
# the file is read with '|' as divider, and every driver with wires must
# be annotated (FLW-884).
source $::env(ENGINE_DIR)/final_rc.tcl
define_process_corner -ext_model_index 0 X

proc routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  with_output_to_variable listing {report_parasitic_annotation}
  regexp {Found (\d+) unannotated drivers} $listing -> floating
  return "routed extraction, every driver with wires annotated ($floating drivers without wires)"
}

source $::env(COMMON_DIR)/threshold_steps.tcl

# Place for a cell in front of a load pin: the pin itself where the load
# is a macro, whose origin lies up to 60 um from its pins. On engine-eco-8
# the delay cells were put at the SRAMs' origins, and 62 of them drove
# their pins over the transition limit (one over the capacitance limit).
proc load_place {iterm} {
  set instance [$iterm getInst]
  if {![[$instance getMaster] isBlock]} {
    return [$instance getLocation]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell at the
# pin, where setup at SS has room for it, in up to three rounds, since a
# cell on one load can speed up the other loads of its net. The endpoints
# are read from the report: get_property on a path end crashed here.
proc mend_hold {count} {
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach {pin slack} [report_ends min fast] {
      set room  [report_ends max slow $pin]
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {[llength $room] == 2 && [lindex $room 1] >= 60 && [$iterm getIoType] eq "INPUT"} {
        lappend short $pin [$iterm getInst]
      }
    }
    foreach {pin instance} $short {
      lassign [load_place [sta::sta_to_db_pin [get_pins $pin]]] x y
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Each net's pins: instance, pin and the pin's shapes in place. A cell
# of another threshold voltage has the same shapes, so its nets keep
# their wires.
proc pin_shapes {iterm} {
  set shapes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_shapes $iterm]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A cell's master, and its footprint and place, in which the master's
# threshold voltage suffix is left out
proc cell_place {instance} {
  set master [[$instance getMaster] getName]
  regsub {_(SL|L|R)$} $master {} footprint
  return [list $master $footprint {*}[$instance getLocation] [$instance getOrient]]
}

# New cells, and those in moved, get room; new and changed cells are
# legalized, and every other cell is held in place. Returns the number of
# cells given room and the number of cells placed anew.
proc legalize_changes {block cells_before moved} {
  set new_cells $moved
  foreach instance [$block getInsts] {
    if {![dict exists $cells_before [$instance getName]]
        && ![string match *_clock_delay_* [$instance getName]]} {
      lappend new_cells $instance
    }
  }
  set spread [spread_new_cells $block $new_cells 12]
  set locked {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 1 end] eq [lrange [cell_place $instance] 1 end]
        && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement
  set placed 0
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $cells_before $name]
        || [lrange [dict get $cells_before $name] 1 end] ne [lrange [cell_place $instance] 1 end]} {
      incr placed
    }
  }
  return [list $spread $placed]
}

# Cells added, resized (of them, in threshold voltage only) and removed,
# and the nets whose pins changed. A change of threshold voltage alone
# keeps every pin in place.
proc changes_since {block cells_before nets_before} {
  set added     0
  set resized   0
  set threshold 0
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    set before [dict get $cells_before $name]
    set now    [cell_place $instance]
    if {[lindex $before 0] ne [lindex $now 0]} {
      incr resized
      if {[lrange $before 1 end] eq [lrange $now 1 end]} {
        incr threshold
      }
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  set nets_after [net_signatures $block]
  set changed_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
      lappend changed_nets $net
    }
  }
  return [list [list $added $resized $threshold $removed] $changed_nets]
}

proc cell_places {block} {
  set places [dict create]
  foreach instance [$block getInsts] {
    dict set places [$instance getName] [cell_place $instance]
  }
  return $places
}

# The detailed router's arguments, for both route sessions
proc route_args {drc_report} {
  set route_args [list -output_drc $drc_report \
                    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $route_args
}

# Global route of the nets without wires, the others' wires held.
# Over an inner tile, where M6 is the one horizontal layer, the router
# counts 4 tracks in a gcell row that holds 8 M6 tracks, and each held
# wire takes one of them. Congestion reports of two probes, with a report
# at each iteration, showed it: on variant r25's mend database the rows
# over u_tile_5 at y = 34.77 and 53.01 um held 4 wires and had no
# capacity left, so every far tile input routed again went round by the
# channels on M2 and M3; on variant r26's, with the tile nets off their
# wires, rows over the inner tiles had capacity 4 against 5 nets. Why the
# router counts half the tracks there was not found. The wires of the
# nets that join a tile, which run over the inner tiles at their pins'
# height, are taken off their nets (tile_wires_off, the mend session)
# while the router runs and put back after it, so that the router routes
# those nets itself and weighs them with the nets without wires; only the
# nets without wires keep its guides for the detailed router.
proc route_globally {{tile_wires_off 0}} {
  # M6 and M7 keep their full capacity: M6 is the one horizontal layer over
  # a tile, where no cell or pin stands, so the detailed router needs no
  # share held back there, and the far tile inputs then cross the inner
  # tiles on it. A region adjustment that kept the platform's quarter over
  # the spine underflowed the router's capacities (GRT-0113, GRT-0114) and
  # was dropped.
  foreach layer {M6 M7} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  set access {}
  append_env_var access dbProcessNode -db_process_node 1
  append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$tile_wires_off && $wire ne "NULL" && ![$net isSpecial] && [joins_tile $net]} {
      $wire detach
      lappend held $wire $net
    }
  }
  set failed [catch {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)
  } message]
  foreach {wire net} $held {
    $wire attach $net
  }
  if {$failed} {
    stop 910 "route_globally: $message"
  }
  return [expr {[llength $held] / 2}]
}

# Whether a net joins a tile
proc joins_tile {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bfp_tile"} {
      return 1
    }
  }
  return 0
}

# Guide length of each given net against the half perimeter of its pins,
# one line each in the report; returns the nets whose guides run more
# than 1.3 times the half perimeter and 10 um over it
proc guide_detours {nets} {
  set gcell [ord::microns_to_dbu 0.57]
  set detoured {}
  foreach net $nets {
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy]) - $gcell}]
      if {$long > 0} {
        incr length $long
      }
    }
    set span [pin_span $net]
    set over [expr {$length > 1.3 * $span && $length > $span + [ord::microns_to_dbu 10]}]
    note [format "guides     %-28s %7.1f um of guides for %7.1f um of pins%s" [$net getName] \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] [expr {$over ? ", round about" : ""}]]
    if {$over} {
      lappend detoured $net
    }
  }
  return $detoured
}

# Guides laid by hand for a net that joins a tile, in place of a global
# route that goes round: from the driver's gcell up to M7, along M7 in the
# driver's column to the row of the tile pin nearest the driver, along M6
# over the tiles between to the pin's column, on M7 along the tile's edge
# to the rows of its other pins, and down to M4 at each pin. Runs along
# M6 and M7 are three gcells wide, so that the detailed router has tracks
# to choose from. With every far tile input held off its wires, the
# global route of variant r27's mend session still took u_tile_3's clock
# and two of its inputs round by the channels on M2 and M3, for 175.0 um
# of guides against 107.4 um of pins on the clock, while the M6 rows over
# u_tile_2 that they cross held 4 or 5 wires on their 8 tracks.
proc lay_guides {block net} {
  set grid  [$block getGCellGrid]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set step  [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set cols  [llength $xs]
  set rows  [llength $ys]
  set tech  [ord::get_db_tech]
  set guide {apply {{net tech step cols rows layer c0 r0 c1 r1} {
    set lo_c [expr {max(0, min($c0, $c1))}]
    set hi_c [expr {min($cols - 1, max($c0, $c1))}]
    set lo_r [expr {max(0, min($r0, $r1))}]
    set hi_r [expr {min($rows - 1, max($r0, $r1))}]
    set box [odb::new_Rect [expr {$lo_c * $step}] [expr {$lo_r * $step}] \
      [expr {($hi_c + 1) * $step}] [expr {($hi_r + 1) * $step}]]
    set db_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $db_layer $db_layer $box 0
  }}}
  set driver ""
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set col [expr {(([$box xMin] + [$box xMax]) / 2) / $step}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $step}]
    if {[$iterm isOutputSignal]} {
      set driver [list $col $row]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "bfp_tile"} {
      dict lappend tiles [[$iterm getInst] getName] [list $col $row]
    } else {
      return 0
    }
  }
  if {$driver eq "" || [dict size $tiles] == 0} {
    return 0
  }
  $net clearGuides
  lassign $driver dc dr
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    {*}$guide $net $tech $step $cols $rows $layer $dc $dr $dc $dr
  }
  dict for {tile pins} $tiles {
    set pc [lindex $pins 0 0]
    set rows_of [lmap pin $pins {lindex $pin 1}]
    set near [lindex [lsort -integer -command [list apply {{dr a b} {
      expr {abs($a - $dr) - abs($b - $dr)}}} $dr] $rows_of] 0]
    {*}$guide $net $tech $step $cols $rows M7 [expr {$dc - 1}] $dr [expr {$dc + 1}] $near
    {*}$guide $net $tech $step $cols $rows M6 $dc [expr {$near - 1}] $pc [expr {$near + 1}]
    {*}$guide $net $tech $step $cols $rows M7 [expr {$pc - 1}] [tcl::mathfunc::min {*}$rows_of] \
      [expr {$pc + 1}] [tcl::mathfunc::max {*}$rows_of]
    foreach pin $pins {
      lassign $pin c r
      foreach layer {M4 M5 M6} {
        {*}$guide $net $tech $step $cols $rows $layer [expr {$c - 1}] $r [expr {$c + 1}] $r
      }
    }
  }
  return 1
}

# Slew, setup and hold repair on the extraction, the changed nets on their
# placement estimate. Hold repair keeps 5 ps of setup slack: without it,
# setup at SS went from +20.4 to +0.2 ps on engine-eco-10's estimate. The
# delay cells of mend_hold are numbered from first.
proc repair_on_extraction {first} {
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  note [slack_line slew]
  repair_setup
  note [slack_line setup]
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 5 \
    -max_buffer_percent 1
  set mended [expr {[mend_hold $first] - $first}]
  note "[slack_line hold], $mended pins given a delay cell"
}

# New and changed cells legalized, and the changed nets without their
# wires, routed globally; returns the changed nets
proc settle_changes {block cells_before nets_before moved {tile_wires_off 0}} {
  set moved [drop_dead_buffers $block $nets_before $moved]
  lassign [legalize_changes $block $cells_before $moved] spread placed
  lassign [changes_since $block $cells_before $nets_before] counts changed_nets
  lassign $counts added resized threshold removed
  note "cells      $added added ($spread given room elsewhere), $resized resized\
    ($threshold in threshold voltage only), $removed removed, $placed placed anew"
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "[slack_line placed] with the changed nets on their placement estimate"
  note_worst_ends
  set held [route_globally $tile_wires_off]
  if {$tile_wires_off} {
    note "global     $held nets that join a tile held off their wires while the router ran"
  }
  return $changed_nets
}

# Buffers, delay cells and inverters that this session left driving
# nothing, with their output nets; returns the moved cells that remain. A
# clock gate moved to the input of the delay buffer that clocked it alone
# (advance_late_gates), or a leaf whose registers all went to a clone
# (rehang_late_port_registers), leaves such a cell. Its output net then
# has one pin, which the global router gives no new guide and the detailed
# router refuses (DRT-0222 in the release run's touch round, on
# u_result_path_u_gate_u_icg_1_clock_delay_3/Y). Only nets that had more
# than one pin at the session's start count, so that the tree's dummy
# loads and the spine's buffers on unused tile outputs stay, and a cell is
# removed only where its input net keeps another load, so that no new
# one-pin net is made.
proc drop_dead_buffers {block nets_before moved} {
  set moved_names [lmap instance $moved {$instance getName}]
  set dead {}
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]
        || ![dict exists $nets_before [$net getName]]
        || [llength [dict get $nets_before [$net getName]]] < 2} {
      continue
    }
    set driver [lindex $iterms 0]
    set instance [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$instance getMaster] getName]]} {
      continue
    }
    set input [$instance findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $instance} {
        incr loads
      }
    }
    if {$loads} {
      lappend dead $instance $net
    }
  }
  set dropped {}
  foreach {instance net} $dead {
    lappend dropped [$instance getName]
    utl::info FLW 904 "eco: [$instance getName] drives nothing and is removed"
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $net
  }
  note "dead       [llength $dropped] cells left driving nothing removed"
  set kept {}
  foreach instance $moved name $moved_names {
    if {$name ni $dropped} {
      lappend kept $instance
    }
  }
  return $kept
}

# Every signal net loses its wires; returns how many had them
proc unroute_all {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  return $unrouted
}

# Setup in the functional view, by sizing first. The flow's view also
# times the tiles' scan hops at the compute period, which no mode does
# with a free scan_en. Sign-off read the worst endpoint of engine-drt-2
# 7.8 ps below this extraction, so setup is repaired with 10 ps over the
# margin. Buffer removal stays off, since merging two nets' global routes
# met a route without a segment at a pin (GRT-0703).
proc repair_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -verbose -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 10}] \
    -repair_tns 100 -max_buffer_percent 1 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
}

# The ten worst endpoints of each kind
proc note_worst_ends {} {
  foreach {kind delay corner} {setup max slow hold min fast hold min slow} {
    if {$kind eq "setup"} {
      set_case_analysis 0 [get_ports scan_en]
      set ends [lrange [report_ends $delay $corner] 0 9]
      unset_case_analysis [get_ports scan_en]
    } else {
      set ends [lrange [report_ends $delay $corner] 0 9]
    }
    note "           worst $kind ends at $corner: [join $ends { }]"
  }
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

if {$step eq "repair"} {
  source $::env(ENGINE_DIR)/clock_tree.tcl
  source $::env(ENGINE_DIR)/clock_trim.tcl
  source $::env(ENGINE_DIR)/spine.tcl

  # The extraction takes the place of the estimate on every net with wires.
  estimate_parasitics -placement
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  note "parasitics [routed_parasitics $spef]"
  note [slack_line before]

  set nets_before  [net_signatures $block]
  set cells_before [cell_places $block]

  # Drivers of the far tile inputs are sized up. Most were BUFx2 placement
  # buffers, sized on the placement estimate, and on engine-eco-7 their
  # nets still reached 362 pins over the transition limit after the new
  # route. Extracted after the swap, 2,312 drivers were left partially
  # annotated (FLW-0884), since the wires end at the old pins; read after
  # the swap without a new estimate, the repair stopped on an inconsistent
  # state (EST-0104). So the extraction from before the swap is read again
  # over a new estimate, as at the start. The drivers count as resized
  # cells, so they are legalized and their nets routed again.
  set sized [size_far_input_drivers $block BUFx16f_ASAP7_75t_R]
  estimate_parasitics -placement
  read_spef $spef

  # Nets that repair changes are estimated on their placement. On
  # engine-route-2 repair_design stopped at a net whose global routes reach
  # two of its three pins (RSZ-0074), so the routes are not kept in step
  # with the edits: the changed nets are routed globally again after repair.
  est::set_parasitics_src placement

  # Far tile inputs
  # The nets of the outer tiles' inputs took the channels between the
  # tiles on M2 and M3: on engine-route-4, net11708 ran 277 um from the
  # spine to u_tile_4/op_row[49] (97 um on M2, 159 um on M3), against a
  # span of 110 um, and reached the pin with 802 ps of slew at SS. M6 is
  # the one horizontal layer over a tile, and the global router held back
  # a quarter of it there as everywhere, so that 208 of tile 4's 618 input
  # nets went round by the channel. These nets are routed again below with
  # M6 and M7 at full capacity over the tiles. Slew repair leaves them, since
  # their extracted wires are the detours that the new routes replace.
  set far_nets [far_input_nets $block]
  foreach net $far_nets {
    $net setDoNotTouch 1
  }
  note "inputs     [llength $far_nets] nets of far tile inputs left to the new global route,\
    $sized of their drivers sized up"

  # Slew and capacitance. Without a margin the repair judged the long nets
  # of 35 placement buffers and launch cells on its own estimate and left
  # them at up to 352 ps at SS, so the flow's margin is kept.
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach net $far_nets {
    $net setDoNotTouch 0
  }
  note [slack_line slew]

  repair_setup
  note [slack_line setup]

  # Hold in the flow's view, with the HB delay cells as in the tree stage
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3

  set mended [mend_hold 0]
  note "[slack_line hold], $mended pins given a delay cell"

  # Clock edits. They come after repair, since a changed tree net is then
  # timed on its placement estimate: with the edits ahead of repair, the
  # SRAMs behind the changed upper nets read 57 ps of hold miss at FF that
  # their routed wires don't give.
  # Clock pins of registers on trunk nets, and early port registers. A
  # register clocked later reads less hold at its inputs: on the global
  # routes of a first pass, the scan hops into u_load_unit/active and
  # u_host_if/u_status_sync/irq_binary[3] missed hold at FF by 26 and 28 ps,
  # so the delay cells of hold repair are placed again after this edit.
  # One BUFx4 in front of a single clock pin gives some 30 ps at SS: on
  # engine-eco-7 four of them moved the compute reset register by 120 ps.
  set hung [hang_trunk_registers $block clk 30.0 25.0]
  set mended_clock [expr {[mend_hold $mended] - $mended}]
  # Gates whose enable still misses setup take the delay buffers behind
  # them in front of their clock pin. These edits are made on the database
  # directly, so they come last.
  set lifted {}
  set_case_analysis 0 [get_ports scan_en]
  foreach {pin slack} [report_ends max slow] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[[$iterm getMTerm] getName] eq "ENA" && [$iterm getInst] ni $lifted
        && [lift_gate_delay [$iterm getInst]]} {
      lappend lifted [$iterm getInst]
    }
  }
  unset_case_analysis [get_ports scan_en]
  note "[slack_line clock], [llength $lifted] gates with their delay in front,\
    $hung registers given delay buffers of their own, $mended_clock pins given a delay cell"

  lassign [legalize_changes $block $cells_before {}] spread placed
  lassign [changes_since $block $cells_before $nets_before] counts changed_nets
  lassign $counts added resized threshold removed
  note "cells      $added added ($spread given room elsewhere), $resized resized\
    ($threshold in threshold voltage only), $removed removed, $placed placed anew"

  # The changed nets and the far tile inputs are routed globally again; the
  # router takes up only nets without wires, so theirs go first. Every
  # other net keeps its guides, the clock tree's among them, whose routes
  # the tree's trim was made on: a global route of every net took the
  # command queue's gate enables to -82.6 ps at SS on its estimate, against
  # +10.5 ps with the guides kept.
  foreach net [concat $changed_nets $far_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  route_globally
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  note "[slack_line routes] on the global routes, far input nets\
    [far_route_length $block $far_nets]"
  note_worst_ends

  # Every net then loses its wires, and the route session routes the whole
  # die again from the guides. Routing only the changed nets, with the
  # others held as special nets, ended at 10 marks on engine-route-3 and
  # the router then stopped (DRT-0300, malloc) before it returned.
  note "nets       [llength $changed_nets] changed, [unroute_all $block] more lose their wires"
}

# ----------------------------------------------------------------------------
# Touch session
# ----------------------------------------------------------------------------

# Delay cells, slowest first. A delay cell on a path that misses setup at
# SS steps down this list while the hold slack through it at FF stays over
# the margin.
set hold_ladder {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
                 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# Delay cells of hold repair on the worst setup path to a pin at SS
proc path_delay_cells {pin} {
  set cells {}
  foreach line [split [worst_path_text $pin] "\n"] {
    if {[regexp {[v^] (\S+)/Y \((\S+)\)} $line -> name master]
        && [regexp {^(eco_)?hold_?\d+$} [file tail $name]] && $master in $::hold_ladder} {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

# Setup against hold. Hold repair in the tree and repair stages worked on
# estimates and a flow reference register, and its delay cells took paths
# that miss setup at SS on engine-eco-8: ld_data[1] reached
# u_load_unit/rows_high[0] through an HB4xp67 (137 ps) and a BUFx2 (89 ps)
# and missed by 51.7 ps, while its hold slack at FF through them was 42
# and 64 ps. Each delay cell on a failing path steps to a faster one while
# the hold slack through it at FF stays at the margin or more and the
# endpoint still misses.
# Both are timed in the functional view (scan_en low), since a change of
# case analysis times the whole die again; hold repair afterwards works in
# the flow's view.
proc trade_hold_for_setup {margin hold_margin {ends_below 0}} {
  set_case_analysis 0 [get_ports scan_en]
  set ends [report_ends max slow "" $ends_below]
  set swapped 0
  foreach {pin slack} $ends {
    set cells [path_delay_cells $pin]
    utl::info FLW 931 "eco: $pin at $slack ps, delay cells on its path: [llength $cells]"
    foreach name $cells {
      set instance [get_cells $name]
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
        if {[get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        continue
      }
      while 1 {
        set setup [lindex [report_ends max slow $pin] 1]
        set master [get_property $instance ref_name]
        set index  [lsearch -exact $::hold_ladder $master]
        if {$setup eq "" || $setup >= $margin || $index < 0 || $index == [llength $::hold_ladder] - 1} {
          break
        }
        replace_cell $instance [lindex $::hold_ladder [expr {$index + 1}]]
        set hold [through_slack min fast $loads]
        if {$hold eq "" || $hold < $hold_margin} {
          replace_cell $instance $master
          utl::info FLW 930 "eco: $name stays $master, setup at $pin $setup ps,\
            hold through it with [lindex $::hold_ladder [expr {$index + 1}]] '$hold' ps"
          break
        }
        incr swapped
        utl::info FLW 937 "eco: $name from $master to [get_property $instance ref_name],\
          setup at $pin [format %.1f $setup] ps, hold through it [format %.1f $hold] ps"
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $swapped
}

# Delay cells in front of a macro pin stand at the pin (load_place). The
# repair stage of engine-eco-8 put 62 of them at the SRAMs' origins.
proc move_delay_cells {block distance} {
  set moved {}
  foreach instance [$block getInsts] {
    if {![regexp {^(eco_)?hold_?\d+$} [file tail [$instance getName]]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    lassign [load_place [lindex $loads 0]] x y
    lassign [$instance getLocation] cell_x cell_y
    if {abs($x - $cell_x) + abs($y - $cell_y) > [ord::microns_to_dbu $distance]} {
      $instance setLocation {*}[nearest_row_place $block [$instance getMaster] $x $y]
      lappend moved $instance
    }
  }
  return $moved
}

if {$step eq "touch"} {
  source $::env(ENGINE_DIR)/clock_tree.tcl
  source $::env(ENGINE_DIR)/clock_trim.tcl
  source $::env(ENGINE_DIR)/spine.tcl

  remove_fillers
  set nets_before  [net_signatures $block]
  set cells_before [cell_places $block]

  # Delay cells at macro pins move there first, and their nets lose their
  # wires before the extraction, so that they are timed on their placement
  # estimate and every other net on its routed wires.
  set moved [move_delay_cells $block 10.0]
  foreach instance $moved {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set spef $::env(RESULTS_DIR)/${touch}_before.spef
  estimate_parasitics -placement
  note "parasitics [routed_parasitics $spef]"
  note "[slack_line before], [llength $moved] delay cells moved to their macro pin"
  note_worst_ends

  # Gates whose port registers lie more than 35 ps after the mean (the bar
  # is 46.9 ps at every corner, and the late registers lay 6 ps further
  # out at FF than at SS), if their enable keeps -10 ps or more, which the
  # setup repair below then takes up
  set advanced [advance_late_gates $block clk 35.0 -10.0]

  # Leaves over the clock slew limit at TT (60 ps), taken at the slow
  # corner as in the tree stage
  set split [split_clock_leaves $block $::env(CLOCK_LEAF_SLEW)]

  # Setup against hold
  # The hold margin of the trade is 10 ps over the flow's: on engine-eco-9
  # hold at FF came out up to 32 ps below the session's estimate.
  set traded [trade_hold_for_setup $::env(SETUP_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 10}]]

  # These edits were made outside the resizer, which then refuses to work
  # (EST-0104) until the parasitics are estimated again. The old extraction
  # annotates the split leaves' drivers only in part (FLW-0884), so the
  # edited nets lose their wires and the die is extracted again.
  lassign [changes_since $block $cells_before $nets_before] counts edited
  foreach net $edited {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  estimate_parasitics -placement
  note "parasitics [routed_parasitics $::env(RESULTS_DIR)/${touch}_edited.spef]"
  est::set_parasitics_src placement
  note "[slack_line trade], $traded delay cells made faster, $split leaves split,\
    [llength $advanced] gates clocked a trunk step earlier"

  # Slew, setup and hold repair
  repair_on_extraction [expr {1000 * $round}]

  # The changed nets lose their wires and are routed globally; every other
  # net keeps its guides. A detailed route of engine-eco-8 with only the
  # changed nets unrouted held 705,142 marks at a fifth of its first pass
  # and was stopped, so every net then loses its wires, as in the repair
  # session, and the next session routes the whole die again.
  set changed_nets [settle_changes $block $cells_before $nets_before $moved]
  note "nets       [llength $changed_nets] changed nets routed globally, [unroute_all $block] more lose their wires"
}

# ----------------------------------------------------------------------------
# Mend session
# ----------------------------------------------------------------------------

# A copy of an extraction without the given nets, whose wires are gone, so
# that they keep their placement estimate when the copy is read. Names in
# the file are those of its name map; '\/' in them and in the database's
# names (the tree builder's) is taken as '/'.
proc spef_without {spef nets copy} {
  set dropped [dict create]
  foreach net $nets {
    dict set dropped [string map {"\\/" /} [$net getName]] 1
  }
  set in  [open $spef]
  set out [open $copy w]
  set names [dict create]
  set section ""
  set skip 0
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set key  [lindex $line 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skip [dict exists $dropped [string map {"\\/" /} $name]]
      incr count $skip
    } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  if {$count != [llength $nets]} {
    stop 904 "spef_without: [llength $nets] nets to leave out of $spef, $count found"
  }
}

# Pins over the transition limit at any corner
proc slew_violators {} {
  set file $::env(RESULTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Signal nets of the given pins that join a tile, or whose wires run more
# than 1.5 times the half perimeter of their pins and 10 um over it. On
# variant r25, u_group0/u_bank_4/u_ram/wd_in[50] (327.9 ps of slew at SS)
# took 179 um of wire for 25 um of pins, round the bank above it on M3,
# and repair on the placement estimate saw nothing to mend there.
proc detoured_nets {block pins} {
  set nets [dict create]
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[joins_tile $net] || [wire_round_about $net]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Whether a net's wires run more than 1.5 times the half perimeter of its
# pins and 10 um over it
proc wire_round_about {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set span [pin_span $net]
  set length [wire_length $wire]
  return [expr {$length > 1.5 * $span && $length > $span + [ord::microns_to_dbu 10]}]
}

# Centre-line length of a net's wire segments, vias left out, in database
# units. dbWire getLength hands Tcl a pointer, not a number.
proc wire_length {wire} {
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        continue
      }
      set length [expr {$length + abs([$box getDX] - [$box getDY])}]
    }
  }
  return $length
}

# Half perimeter of a net's pins, in database units
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Tile clock pins among the given pins, and those whose clock net goes
# round. In flat timing of engine-eco-12, u_tile_7's clock, 179 um of wire
# round the channels for 107 um of pins, reached the tile's first buffers
# with 289 ps of slew; the view's single-valued arcs do not see that edge,
# and the tile's own tree then missed hold by 2.6 ps at FF
# (operands/step_first into t2_first), its branches parting inside the
# tile behind the one slow wire.
proc tile_clock_pins {block pins} {
  set iterms {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "bfp_tile"} {
      continue
    }
    set iterm [$instance findITerm clk]
    if {"[$instance getName]/clk" in $pins || [wire_round_about [$iterm getNet]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Setup margin at the tiles' edges for the repair that follows: the
# clock's setup uncertainty and margin on each tile's clock pin, which
# times every tile input, and on the clock pins of the registers that
# capture a tile output within margin of the repair's target. The tile's
# view has single-valued setup arcs taken with a sharp edge at the pin; in
# flat timing of engine-eco-12, u_tile_7/cfg_seed[0] met setup by 33.1 ps
# in the view and missed it by 12.1 ps flat, through an input hold buffer
# that took 154.7 ps behind the engine's 153 ps edge; u_tile_7/norm_peak[0]
# into u_normalizer/norm_shift[1] met by 31.5 ps and missed by 11.5 ps.
# Returns the pins, for unset_clock_uncertainty after the repair.
proc tile_edge_margin {block margin} {
  set channel [open $::env(POST_CTS_SDC) r]
  set sdc [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $sdc -> uncertainty]} {
    stop 921 "tile_edge_margin: no setup uncertainty of clk in $::env(POST_CTS_SDC)"
  }
  set pins {}
  set captures 0
  set captured [dict create]
  set limit [expr {$margin + $::env(SETUP_SLACK_MARGIN) + 10}]
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "bfp_tile"} {
      continue
    }
    lappend pins [get_pins "[$instance getName]/clk"]
    foreach output [get_pins "[$instance getName]/*"] {
      if {[get_property $output direction] ne "output"} {
        continue
      }
      set slack [get_property $output slack_max]
      if {![string is double -strict $slack] || $slack >= $limit} {
        continue
      }
      foreach path [find_timing_paths -through $output -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
        if {[llength $clock_pin] && ![dict exists $captured [get_full_name $clock_pin]]} {
          dict set captured [get_full_name $clock_pin] 1
          lappend pins $clock_pin
          incr captures
        }
      }
    }
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $margin}] $pins
  note "margin     [format %.0f $margin] ps of setup at [expr {[llength $pins] - $captures}] tile clock pins\
    and at $captures registers that capture a tile output within [format %.0f $limit] ps"
  return $pins
}

# The worst setup path to an engine port at SS, as its slack and text
proc worst_port_path {port} {
  return [worst_path [get_ports $port]]
}

# Engine outputs fed from a tile output. The tile's view reads such a path
# better than flat timing does: on engine-release, scan_out[0] from
# u_tile_7's scan_out_buffer_0 met setup at SS by 66.7 ps in the engine's
# view and missed it by 1.6 ps in flat timing, where that buffer (BUFx2 at
# R threshold voltage, inside the tile) drove 29.4 fF with 183.6 ps of slew
# and the wire to the first engine buffer took 96.0 ps. tile_edge_margin's
# clock uncertainty reaches registers only, so these ports take their
# margin in step_port_thresholds. Returns the output ports whose worst
# setup path at SS in the functional view passes a tile pin and has less
# than limit of slack, each with its slack.
proc tile_fed_ports {limit} {
  set_case_analysis 0 [get_ports scan_en]
  set ports {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    lassign [worst_port_path $name] slack text
    if {$slack ne "" && $slack < $limit && [regexp {\(bfp_tile\)} $text]} {
      lappend ports $name $slack
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $ports
}

# Setup at engine outputs fed from a tile output, by threshold voltage
# alone, to the target in the engine's view: each cell of the port's worst
# path outside the tiles steps from R to L to SL while the port is under
# the target and hold through the cell at FF keeps hold_margin (as
# step_path_thresholds does for pins). Returns the number of steps.
proc step_port_thresholds {ports target hold_margin} {
  set_case_analysis 0 [get_ports scan_en]
  set steps 0
  foreach {port slack} $ports {
    set cells [threshold_cells [lindex [worst_port_path $port] 1]]
    utl::info FLW 896 "eco: $port at $slack ps, [llength $cells] cells at R or L threshold voltage on its path"
    foreach name $cells {
      incr steps [step_cell_threshold $name $port [list port_setup_slack $port] $target $hold_margin]
    }
    note "port       $port from [format %.1f $slack] to [format %.1f [port_setup_slack $port]] ps at SS"
  }
  unset_case_analysis [get_ports scan_en]
  return $steps
}

# Worst setup slack of an engine port at SS
proc port_setup_slack {port} {
  return [lindex [worst_port_path $port] 0]
}

# A tile clock net routed again over the inner tile loses its detour's
# delay: routed on its placement estimate, u_tile_3's clock came some 75 ps
# earlier at SS than round the channels, and 17 of its inputs (cfg_seed[7]
# the worst) missed setup by up to 74.8 ps. Delay buffers go in front of
# the tile's clock buffer, one at a time, until the pin comes within half
# a buffer of target, its arrival on the routed extraction before. The
# tile's own tree then takes a sharper edge: in flat timing of
# engine-eco-10, u_tile_3's clock reached the tile's root buffer with
# 392.6 ps of slew, 130.5 ps after the clock buffer's output, and that
# root buffer took 72.3 ps (u_tile_3/peak/norm_peak[2] into
# u_normalizer/norm_shift[1], -30.1 ps at SS). Returns the number of
# buffers.
proc restore_tile_clock {block iterm target} {
  set tile   [$iterm getInst]
  set buffer ""
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set buffer [$load getInst]
    }
  }
  if {$buffer eq ""} {
    stop 907 "restore_tile_clock: [$tile getName]/clk has no driver"
  }
  set before [pin_arrival $tile clk]
  set added 0
  while {$added < 6} {
    set arrival [pin_arrival $tile clk]
    if {$arrival eq "" || $arrival >= $target - 7.5} {
      break
    }
    lassign [$buffer getLocation] x y
    set name "[$tile getName]_clock_eco_$added"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$buffer getName]/A"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    [[[driver_of [[$buffer findITerm A] getNet]] findITerm Y] getNet] setSigType CLOCK
    incr added
  }
  utl::info FLW 908 "eco: [$tile getName]/clk from [format %.1f $before] to\
    [format %.1f [pin_arrival $tile clk]] ps for [format %.1f $target] ps, $added delay buffers"
  return $added
}

# Clock leaves whose registers see more clock slew than limit, and whose
# driver stands more than distance from the middle of its loads: the
# driver moves to the middle. On engine-eco-10 the clone that
# split_clock_leaves had put beside clkbuf_4_15__f_clk drove four
# registers, and the two furthest (u_operand_net/u_launch_right's
# op_a_load and op_b_load) saw 69.1 ps of clock slew at TT against 60 ps,
# with 10 ps at the driver's output.
proc center_clock_leaves {block limit distance} {
  set moved {}
  foreach instance [$block getInsts] {
    if {![string match BUF* [[$instance getMaster] getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set slew 0.0
    set boxes {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend boxes [$iterm getBBox]
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]]} {
        set value [get_property [get_pins "[$load getName]/CLK"] slew_max]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
    if {$slew <= $limit || ![llength $boxes]} {
      continue
    }
    set x_min [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
    set x_max [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
    set y_min [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
    set y_max [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set box [[$instance findITerm Y] getBBox]
    set off [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$off <= [ord::microns_to_dbu $distance]} {
      continue
    }
    $instance setLocation {*}[nearest_row_place $block [$instance getMaster] $x $y]
    lappend moved $instance
    utl::info FLW 906 "eco: [$instance getName] at [format %.0f $slew] ps of clock slew moved\
      [format %.1f [ord::dbu_to_microns $off]] um to the middle of its [llength $boxes] loads"
  }
  return $moved
}

# Late port registers beside their leaf driver's driver
# On engine-eco-10, u_load_unit/rows_high[128], [130] and [132] stood 2 to
# 6 um from clkbuf_1_1_0_u_load_unit/high_clock, but on the leaf of
# clkbuf_leaf_1, 48 um above them: their clock went up to that buffer and
# back, and they came 50.9 ps after the registers' mean at FF, over the
# port-register bar of 46.9 ps. A port register more than tolerance after
# the mean, nearer its leaf driver's driver than half its distance to the
# leaf driver, moves with the other registers of its leaf that stand so to
# a clone of the leaf driver at their middle, on the leaf driver's input.
# Returns the clones.
proc rehang_late_port_registers {block root tolerance} {
  set mean   [mean_arrival [domain_registers $block $root] CLK]
  set leaves [dict create]
  foreach instance [port_registers $block $root] {
    set arrival [pin_arrival $instance CLK]
    if {$arrival eq "" || $arrival - $mean <= $tolerance} {
      continue
    }
    set leaf [driver_of [[$instance findITerm CLK] getNet]]
    if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  set clones {}
  foreach leaf [dict values $leaves] {
    set upper [driver_of [[$leaf findITerm A] getNet]]
    if {$upper eq "NULL"} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [$upper getLocation] upper_x upper_y
    set near {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match SDF* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$load getLocation] x y
      if {2 * (abs($x - $upper_x) + abs($y - $upper_y)) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
        lappend near $iterm
      }
    }
    if {![llength $near]} {
      continue
    }
    set xs [lmap iterm $near {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $near {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set name "[$leaf getName]_near"
    set clone [odb::dbInst_create $block [$leaf getMaster] $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$leaf findITerm A] getNet]
    [$clone findITerm Y] connect $net
    foreach iterm $near {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[nearest_row_place $block [$clone getMaster] $x $y]
    $clone setPlacementStatus PLACED
    lappend clones $clone
    utl::info FLW 909 "eco: [llength $near] registers of [$leaf getName] moved to $name beside\
      [$upper getName]"
  }
  return $clones
}

# Tile input nets with a pin over the transition limit that reach more
# than one tile: each tile pin after the first takes a clone of the net's
# buffer, at the buffer's place in the spine, which drives it alone. Rows
# stand in the spine only, so no repeater can stand in the channels. In the
# release run's fifth mend round, wire20099 (BUFx16f) drove both
# u_tile_3/op_b_load and u_tile_0/op_b_load, which face each other across
# the channel between the two tiles, 78 um from the spine: 76 um of the
# net's wire were on M2, and the pins read 324.9 and 328.6 ps of slew at SS
# against the tiles' 320 ps, after each mend round had routed the net
# again in the same channel. Twice the width would halve M2's resistance,
# but the deck refuses even multiples of the minimum width (post_cts.tcl).
# Returns the clones and the nets that they changed, which had wires.
proc split_tile_loads {block pins} {
  set nets [dict create]
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net   [$iterm getNet]
    if {[[[$iterm getInst] getMaster] getName] eq "bfp_tile" && $net ne "NULL"
        && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set clones  {}
  set changed {}
  foreach net [dict values $nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 898 "eco: [$net getName] has no buffer for a driver and is not split"
      continue
    }
    set tile_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "bfp_tile"} {
        lappend tile_pins $iterm
      }
    }
    if {[llength $tile_pins] > 1} {
      lappend changed $net [[$driver findITerm A] getNet]
    }
    foreach iterm [lrange $tile_pins 1 end] {
      set name  "[$driver getName]_split_[[$iterm getInst] getName]"
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      set load  [odb::dbNet_create $block "${name}_net"]
      [$clone findITerm A] connect [[$driver findITerm A] getNet]
      [$clone findITerm Y] connect $load
      $iterm disconnect
      $iterm connect $load
      $clone setLocation {*}[$driver getLocation]
      $clone setOrient [$driver getOrient]
      $clone setPlacementStatus PLACED
      lappend clones $clone
      utl::info FLW 899 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken from\
        [$net getName] to $name"
    }
  }
  return [list $clones [lsort -unique $changed]]
}

# The last round's database without its fillers, on the extraction that
# its finish session wrote (see the mend session); returns that file
proc read_round_extraction {input} {
  remove_fillers
  set spef $::env(RESULTS_DIR)/[file rootname $input]_after.spef
  estimate_parasitics -placement
  read_spef $spef
  note "parasitics $spef read, every driver with wires annotated"
  note [slack_line before]
  return $spef
}

# Driver instance of a net, or NULL
proc driver_of {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Trade session
# ----------------------------------------------------------------------------

# The last mend round's routed database, with delay cells on paths within
# the setup margin stepped to a faster threshold voltage of the same cell
# while hold through them keeps its margin. Only BUFx2 steps, whose three
# flavours share one footprint and pin shapes, so every wire stands and the
# database is written without a route. The fifth mend round (variant r29)
# ended with ld_data[189] into u_load_unit/rows_low[184] at +6.8 ps on this
# extraction and -1.9 ps at sign-off, behind two BUFx2 of hold repair at
# R threshold voltage.
if {$step eq "trade"} {
  set spef $::env(RESULTS_DIR)/[file rootname $input]_after.spef
  estimate_parasitics -placement
  read_spef $spef
  note "parasitics $spef read"
  note [slack_line before]
  set masters_before [dict create]
  foreach instance [$block getInsts] {
    dict set masters_before [$instance getName] [$instance getMaster]
  }
  set ::hold_ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  set margin [expr {$::env(SETUP_SLACK_MARGIN) + 10}]
  set traded [trade_hold_for_setup $margin $::env(HOLD_SLACK_MARGIN) $margin]
  note "[slack_line trade], $traded delay cells made faster in threshold voltage only"

  # The same margin at the tiles' edges as in the mend rounds, with every
  # cell of a path under it free to step in threshold voltage
  set margin_pins [tile_edge_margin $block $::env(TILE_EDGE_MARGIN)]
  note "[slack_line margin] with the tile edge margin"
  set stepped [step_path_thresholds $margin $::env(HOLD_SLACK_MARGIN)]
  note "[slack_line stepped] with the tile edge margin, $stepped threshold voltage steps"
  unset_clock_uncertainty -setup $margin_pins

  # Engine outputs fed from a tile output, to the margin that flat timing
  # asks of them
  set port_target [expr {$margin + $::env(TILE_PORT_MARGIN)}]
  set ports [tile_fed_ports $port_target]
  set port_steps [step_port_thresholds $ports $port_target $::env(HOLD_SLACK_MARGIN)]
  note "[slack_line ports] [expr {[llength $ports] / 2}] outputs fed from a tile output under\
    [format %.0f $port_target] ps, $port_steps threshold voltage steps on their paths"
  foreach instance [$block getInsts] {
    set old [dict get $masters_before [$instance getName]]
    set new [$instance getMaster]
    if {$old ne $new && ([$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight])} {
      stop 922 "trade: [$instance getName] changed footprint from [$old getName] to [$new getName]"
    }
  }
  note "[slack_line trade] without the tile edge margin"
  note_worst_ends
}

if {$step eq "mend"} {
  source $::env(ENGINE_DIR)/clock_tree.tcl
  source $::env(ENGINE_DIR)/clock_trim.tcl
  source $::env(ENGINE_DIR)/spine.tcl

  # The extraction is the one that the finish session wrote for this
  # database. Extracted again here, the kept wires lost the router's
  # patches (see the finish session), and a detailed route of only the
  # changed nets then held 705,142 marks a fifth of the way through its
  # first pass; read from the file, a route of 26 changed nets on
  # engine-eco-10 began at 117.
  set spef [read_round_extraction $input]
  set nets_before  [net_signatures $block]
  set cells_before [cell_places $block]
  note_worst_ends

  # Setup against hold. The swaps are made before the parasitics are read
  # again: made after, repair_design refused to work (EST-0104).
  set traded [trade_hold_for_setup $::env(SETUP_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 10}]]
  note "[slack_line trade], $traded delay cells made faster"

  # Tile nets and nets that go round, over the transition limit. Every
  # tile net over it on engine-eco-10 went round by the channels between
  # tiles on M2 and M3 (u_tile_3's op_bus[376]: 110 um of M2 and 107 um of
  # M3 against a span of 120 um). They lose their wires and are left out
  # of the extraction, and repair leaves them; route_globally gives them
  # guides over the inner tiles.
  #
  # A tile clock over the transition limit is routed again in the same
  # way, with delay buffers that keep its arrival (restore_tile_clock). In
  # the round of variant r24 it went round by the channels again, for the
  # reason given at route_globally, and the buffers then clocked the tile
  # late; the session now stops if a tile clock's guides go round.
  set violators [slew_violators]
  set detours [detoured_nets $block $violators]
  set clock_pins [tile_clock_pins $block $violators]
  set tile_clocks [lmap iterm $clock_pins {$iterm getNet}]
  set clock_targets [lmap iterm $clock_pins {pin_arrival [$iterm getInst] clk}]
  foreach net [concat $detours $tile_clocks] {
    $net setDoNotTouch 1
  }

  # Clock leaves over the clock slew limit at TT (60 ps), taken at the slow
  # corner, whose driver stands off the middle of its loads
  set centered [center_clock_leaves $block 60.0 5.0]

  # Late port registers beside their leaf driver's driver, at 35 ps after
  # the mean as in the touch session's gate move
  set clones [rehang_late_port_registers $block clk 35.0]
  set leaves [lmap clone $clones {$block findInst [regsub {_near$} [$clone getName] {}]}]
  set moved_nets {}
  foreach instance [concat $centered $clones $leaves] {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $moved_nets} {
        lappend moved_nets $net
      }
    }
  }
  set unrouted {}
  foreach net [lsort -unique [concat $detours $tile_clocks $moved_nets]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net
    }
  }
  spef_without $spef $unrouted $::env(RESULTS_DIR)/${mend}_before.spef
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/${mend}_before.spef
  file delete $::env(RESULTS_DIR)/${mend}_before.spef
  est::set_parasitics_src placement
  note "[slack_line detours], [llength $detours] nets over the transition limit routed again:\
    [join [lmap net $detours {$net getName}] { }]; [llength $centered] clock leaf drivers moved to\
    the middle of their loads, [llength $clones] leaf drivers cloned beside their driver for late\
    port registers"

  # Tile clocks over the transition limit, routed again with their delay
  # restored
  if {[llength $clock_pins]} {
    set restored 0
    foreach iterm $clock_pins target $clock_targets {
      incr restored [restore_tile_clock $block $iterm $target]
    }
    note "[slack_line tile_clock], [llength $clock_pins] tile clocks routed again,\
      $restored delay buffers in front of them"
  }

  # Slew, setup and hold repair, with a margin at the tiles' edges
  set margin_pins [tile_edge_margin $block $::env(TILE_EDGE_MARGIN)]
  note "[slack_line margin] with the tile edge margin"
  repair_on_extraction [expr {10000 * $mend_round}]
  unset_clock_uncertainty -setup $margin_pins
  note "[slack_line unmargined] without the tile edge margin"
  foreach net [concat $detours $tile_clocks] {
    $net setDoNotTouch 0
  }

  # Only the changed nets lose their wires. The detailed router then takes
  # up, in its first three passes, only the nets without wires.
  set changed_nets [settle_changes $block $cells_before $nets_before $centered 1]
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr kept
    }
  }
  note "nets       [llength $changed_nets] changed nets, [llength $detours] nets over the transition limit and\
    [llength $tile_clocks] tile clocks routed globally, $kept nets keep their wires"
  set laid {}
  foreach net [guide_detours [concat $detours $tile_clocks]] {
    if {[lay_guides $block $net]} {
      lappend laid $net
    }
  }
  note "guides     laid by hand for [llength $laid] nets that went round:\
    [join [lmap net $laid {$net getName}] { }]"
  guide_detours $laid
  set round_about [guide_detours $tile_clocks]
  if {[llength $round_about]} {
    stop 920 "mend: tile clock guides go round: [join [lmap net $round_about {$net getName}] { }]"
  }
}

# ----------------------------------------------------------------------------
# Split session
# ----------------------------------------------------------------------------

# After the mend rounds, a round whose only change is split_tile_loads on
# the last mend round's extraction; its route and finish sessions are the
# mend round's.
if {$step eq "split"} {
  source $::env(ENGINE_DIR)/clock_tree.tcl
  source $::env(ENGINE_DIR)/clock_trim.tcl
  source $::env(ENGINE_DIR)/spine.tcl
  set spef [read_round_extraction $input]
  set nets_before  [net_signatures $block]
  set cells_before [cell_places $block]
  lassign [split_tile_loads $block [slew_violators]] clones split_nets
  # The split nets and their buffers' input nets lose their wires and
  # leave the extraction; the clones' new nets are not in it.
  set unrouted {}
  foreach net $split_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net
    }
  }
  spef_without $spef $unrouted $::env(RESULTS_DIR)/${mend}_before.spef
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/${mend}_before.spef
  file delete $::env(RESULTS_DIR)/${mend}_before.spef
  est::set_parasitics_src placement
  note "[slack_line split], [llength $clones] buffers cloned for tile pins over the transition limit:\
    [join [lmap clone $clones {$clone getName}] { }]"
  set changed_nets [settle_changes $block $cells_before $nets_before {} 1]
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr kept
    }
  }
  note "nets       [llength $changed_nets] changed nets routed globally, $kept nets keep their wires"
}

# ----------------------------------------------------------------------------
# Route session
# ----------------------------------------------------------------------------

if {$step in {route reroute mendroute}} {
  set start [clock seconds]
  detailed_route {*}[route_args $::env(REPORTS_DIR)/[file rootname $output]_drc.rpt]
  note [format "routing    %d marks after %.1f minutes" \
          [detailed_route_num_drvs] [expr {([clock seconds] - $start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Finish session
# ----------------------------------------------------------------------------

if {$step in {finish refinish mendfinish}} {
  if {![design_is_routed]} {
    stop 880 "nets are left unrouted"
  }

  # Fillers, as the stock fill step places them after detailed routing. The
  # database is written before the extraction, which drops the router's
  # patches: written after it, engine-eco-7's layout read 2,900 spacing
  # marks at sign-off (Corner_Spacing on M2 to M7) where its route had
  # ended with none.
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(ENGINE_DIR)/supply_rules.tcl
  orfs_write_db $::env(RESULTS_DIR)/$output

  note "parasitics [routed_parasitics $::env(RESULTS_DIR)/[file rootname $output]_after.spef]"
  note [slack_line after]
}

close $report
if {$step ni {finish refinish mendfinish}} {
  orfs_write_db $::env(RESULTS_DIR)/$output
}
