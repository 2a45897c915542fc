# ============================================================================
# eco.tcl : timing repair and partial reroute of the routed engine
# ============================================================================

# The stage runs as separate sessions (ECO_STEP): repair, route, access
# (only after DRT-1231) and release. Each reads the previous database.
source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
set databases {
  repair  {5_2_route.odb      5_4_eco_repair.odb}
  access  {5_4_eco_repair.odb 5_4_eco_repair.odb}
  route   {5_4_eco_repair.odb 5_4_eco_route.odb}
  release {5_4_eco_route.odb  5_4_eco.odb}
}
lassign [dict get $databases $step] input output
set held_file $::env(RESULTS_DIR)/5_4_eco_held.txt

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

proc find_iterm {block pin} {
  set divider  [string last / $pin]
  set instance [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
  if {$divider < 0 || $instance eq "NULL"} {
    return NULL
  }
  return [$instance findITerm [string range $pin [expr {$divider + 1}] end]]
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
  lappend fields [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  unset_case_analysis [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    lappend fields [format "hold %s %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  lappend fields "slew [sta::max_slew_violation_count], cap [sta::max_capacitance_violation_count]"
  return "[format %-10s $label] [join $fields {, }]"
}

# Failing endpoints and their slack, or one pin's worst slack
proc report_ends {delay corner {pin ""}} {
  set target [expr {$pin eq "" ? [list -slack_max 0 -group_path_count 200] : [list -to [get_pins $pin]]}]
  set command [list report_checks -path_delay $delay -scenes $corner -endpoint_path_count 1 \
                 -format end {*}$target]
  with_output_to_variable listing $command
  set ends {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+/\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> name slack]} {
      lappend ends $name $slack
    }
  }
  return $ends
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

# A routed net's shapes, each {kind object x y layer x1 y1 x2 y2}: a wire
# with its layer, or a via with its origin and bottom layer
proc wire_shapes {wire} {
  set paths  [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set shapes {}
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                 [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $pshape]
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend shapes [list via $via [$point getX] [$point getY] [[$via getBottomLayer] getName] {*}$box]
      } else {
        lappend shapes [list wire [odb::dbShape_getTechLayer $shape] 0 0 \
                          [[odb::dbShape_getTechLayer $shape] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# A cell's master, and its footprint and place, in which the master's
# threshold voltage suffix is left out
proc cell_place {instance} {
  set master [[$instance getMaster] getName]
  regsub {_(SL|L|R)$} $master {} footprint
  return [list $master $footprint {*}[$instance getLocation] [$instance getOrient]]
}

# Pin areas of new and moved cells, binned on a 2 um grid
set bin_size [expr {2 * [$block getDbUnitsPerMicron]}]

proc pin_areas {instances bloat} {
  set areas [dict create]
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer x1 y1 x2 y2
        set box [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
        foreach cell [bins {*}$box] {
          dict lappend areas $cell $box
        }
      }
    }
  }
  return $areas
}

proc bins {x1 y1 x2 y2} {
  set cells {}
  for {set x [expr {$x1 / $::bin_size}]} {$x <= $x2 / $::bin_size} {incr x} {
    for {set y [expr {$y1 / $::bin_size}]} {$y <= $y2 / $::bin_size} {incr y} {
      lappend cells $x,$y
    }
  }
  return $cells
}

proc crosses {shapes areas} {
  foreach shape $shapes {
    lassign $shape kind object x y layer x1 y1 x2 y2
    if {$layer ni {M1 M2 M3}} {
      continue
    }
    foreach cell [bins $x1 $y1 $x2 $y2] {
      if {![dict exists $areas $cell]} {
        continue
      }
      foreach box [dict get $areas $cell] {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# A held net is a special net with its own shapes and without its guides,
# so that the router routes only the nets that lost their wires. The
# router reads routed wires back with false segments (check_drc on
# engine-route-2: 10,000 shorts in a 40 um by 30 um box), and with its
# guides a routed net is taken up again (825,154 marks at 30% of the first
# pass). Nets of a non-default rule are held too: left out, the tiles'
# clock nets were read back falsely (8,730 marks). The regular wires stay.
proc hold_net {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object x y layer x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y STRIPE
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 STRIPE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  return $guides
}

proc release_net {net guides} {
  set tech [ord::get_db_tech]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach fields $guides {
    lassign $fields layer via_layer x1 y1 x2 y2 congested jumper connected
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                 [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Held nets, with their wire entries and guides, one line a net
proc read_held {} {
  set held [dict create]
  set file [open $::held_file]
  while {[gets $file line] >= 0} {
    lassign $line name entries guides
    dict set held $name [list $entries $guides]
  }
  close $file
  return $held
}

proc write_held {held} {
  set file [open $::held_file w]
  dict for {name fields} $held {
    puts $file [list $name {*}$fields]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

if {$step eq "repair"} {
  # The extraction takes the place of the estimate on every net with wires.
  estimate_parasitics -placement
  note "parasitics [routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef]"
  note [slack_line before]

  set nets_before  [net_signatures $block]
  set cells_before [dict create]
  foreach instance [$block getInsts] {
    dict set cells_before [$instance getName] [cell_place $instance]
  }

  # Nets that repair changes are estimated on their placement. Their global
  # routes can't serve: on engine-route-2 repair_design stopped at a net
  # whose guides reach two of its three pins (RSZ-0074). With the source set
  # to the detailed route, the end of incremental routing met a corrupt edge
  # (GRT-0228).
  est::set_parasitics_src placement
  global_route -start_incremental

  # Slew and capacitance. Without a margin the repair judged the long nets
  # of 35 placement buffers and launch cells on its own estimate and left
  # them at up to 352 ps at SS. The flow's 30% then resized 637 cells and
  # added 250 buffers on engine-route-3, so that 5,690 nets lost their
  # wires, where 10% moved 278 cells and 2,186 nets.
  repair_design -verbose -slew_margin 10 -cap_margin $::env(CAP_MARGIN)
  note [slack_line slew]

  # Setup in the functional view, by sizing first. The flow's view also
  # times the tiles' scan hops at the compute period, which no mode does
  # with a free scan_en. Sign-off read the worst endpoint of engine-drt-2
  # 7.8 ps below this extraction, so setup is repaired with 10 ps over the
  # margin. Buffer removal stays off, since merging two nets' global routes
  # met a route without a segment at a pin (GRT-0703).
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -verbose -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 10}] \
    -repair_tns 100 -max_buffer_percent 1 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  note [slack_line setup]

  # Hold in the flow's view, with the HB delay cells as in the tree stage
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1

  # Endpoints that hold repair leaves (RSZ-0064) get a delay cell at the
  # pin, where setup at SS has room for it, in up to three rounds, since a
  # cell on one load can speed up the other loads of its net. The endpoints
  # are read from the report: get_property on a path end crashed here.
  set mended 0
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
      lassign [$instance getLocation] x y
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
      incr mended
    }
  }
  note "[slack_line hold], $mended pins given a delay cell"

  # New and resized cells are legalized; every other cell is held in place.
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

  # Cells added, resized or moved. A change of threshold voltage alone
  # keeps every pin in place.
  set added     0
  set resized   0
  set threshold 0
  set changed   {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    set now  [cell_place $instance]
    if {![dict exists $cells_before $name]} {
      incr added
      lappend changed $instance
      continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $now 0]} {
      incr resized
    }
    if {[lrange $before 1 end] ne [lrange $now 1 end]} {
      lappend changed $instance
    } elseif {[lindex $before 0] ne [lindex $now 0]} {
      incr threshold
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

  # Nets whose pins changed or moved lose their wires.
  set nets_after [net_signatures $block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Every other routed net is held, except those whose wires on M1 to M3
  # cross a pin of a new or moved cell. In engine-eco-3, which held them,
  # 30 of the 40 marks left were a new net meeting such a held wire, which
  # can't give way. They lose their wires instead and are routed again.
  set areas [pin_areas $changed [expr {[$block getDbUnitsPerMicron] / 10}]]
  set held [dict create]
  set crossing 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [wire_shapes $wire]
    if {[crosses $shapes $areas]} {
      odb::dbWire_destroy $wire
      incr crossing
      continue
    }
    set guides [hold_net $net $shapes]
    dict set held [$net getName] [list [$wire length] $guides]
  }
  write_held $held
  note "cells      $added added, $resized resized ($threshold in threshold voltage only),\
    $removed removed, [llength $changed] placed anew"
  note "nets       $rerouted changed and $crossing crossing their pins lose their wires,\
    [dict size $held] held"
}

# ----------------------------------------------------------------------------
# Access session
# ----------------------------------------------------------------------------

# The router can stop on a pin without access point (DRT-1231) of a net
# that was not touched. That net is released and loses its wires too, and
# the route session runs again.
if {$step eq "access"} {
  set log [open $::env(LOG_DIR)/5_4_eco_route.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$pins eq ""} {
    stop 886 "no DRT-1231 pin in the route session's log"
  }
  set held [read_held]
  foreach {line pin} $pins {
    set iterm [find_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop 887 "DRT-1231 pin $pin not found"
    }
    set net  [$iterm getNet]
    set name [$net getName]
    if {[dict exists $held $name]} {
      release_net $net [lindex [dict get $held $name] 1]
      dict unset held $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "access     DRT-1231 at $pin, $name loses its wires"
  }
  write_held $held
}

# ----------------------------------------------------------------------------
# Route session
# ----------------------------------------------------------------------------

# The database is written as the router leaves it. Releasing the held nets
# in this session stopped it (malloc_consolidate, signal 6), so that is
# left to a session of its own.
if {$step eq "route"} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # Routing ends after iteration 4. In engine-eco-3 the count had held at
  # 40 from iteration 3, and a later iteration of stubborn tiles took the
  # session from 16 GB to 31 GB, where the kernel stopped it.
  lappend route_args -droute_end_iter 4

  set start [clock seconds]
  detailed_route {*}$route_args
  note [format "routing    %d marks after %.1f minutes" \
          [detailed_route_num_drvs] [expr {([clock seconds] - $start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Release session
# ----------------------------------------------------------------------------

if {$step eq "release"} {
  set held [read_held]
  set changed 0
  dict for {name fields} $held {
    lassign $fields entries guides
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] eq "NULL"} {
      stop 888 "held net $name lost"
    }
    release_net $net $guides
    if {[[$net getWire] length] != $entries} {
      incr changed
    }
  }
  if {$changed} {
    stop 883 "$changed held nets changed their wires"
  }
  if {![design_is_routed]} {
    stop 880 "nets are left unrouted"
  }
  note "routing    [dict size $held] held nets released unchanged"

  note "parasitics [routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef]"
  note [slack_line after]

  # Fillers, as the stock fill step places them after detailed routing
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(ENGINE_DIR)/supply_rules.tcl
}

close $report
orfs_write_db $::env(RESULTS_DIR)/$output
