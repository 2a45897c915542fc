# ============================================================================
# spine.tcl : row places in the spine and drivers for the tiles' outputs
# ============================================================================

proc rows_box {block} {
  set x_min [expr {2**31}]
  set x_max 0
  set y_min [expr {2**31}]
  set y_max 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  return [list $x_min $y_min $x_max $y_max]
}

# Nearest place in the rows' box to a point, for a cell of a master
proc nearest_row_place {block master x y} {
  lassign [rows_box $block] x_min y_min x_max y_max
  set width  [$master getWidth]
  set height [$master getHeight]
  set place_x [expr {max($x_min, min($x_max - $width, $x - $width / 2))}]
  set place_y [expr {max($y_min, min($y_max - $height, $y - $height / 2))}]
  return [list $place_x $place_y]
}

# Signal pins of the tiles in one direction that lie more than 20 um from
# the rows, each with the rows' nearest place for a cell of the master
proc far_tile_pins {block master output} {
  set reach [ord::microns_to_dbu 20.0]
  set pins  {}
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "bfp_tile"} {
      continue
    }
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      set wanted [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [nearest_row_place $block $master $pin_x $pin_y] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        lappend pins [list $iterm $x $y]
      }
    }
  }
  return $pins
}

# Tile output drivers
# An outer tile's outputs cross the inner tile to the spine, and repair
# put their first buffer well inside it: u_tile_0/result_valid drove
# 50 fF with 242 ps of slew and reached the writeback registers 311 ps
# late at global route (engine-grt-4). Each output of a tile whose pin
# lies more than 20 um from the rows gets a buffer at the spine's edge on
# the pin's line, which drives the net's loads from there.
proc buffer_tile_outputs {block} {
  set master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set buffers {}
  foreach entry [far_tile_pins $block $master 1] {
    lassign $entry output x y
    set tile   [$output getInst]
    set net    [$output getNet]
    set name   "[$tile getName]_[string map {[ _ ] {}} [[$output getMTerm] getName]]_spine"
    set buffer [odb::dbInst_create $block $master $name]
    set feed   [odb::dbNet_create $block "${name}_net"]
    foreach load [$net getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $feed
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  utl::info FLW 959 "spine: [llength $buffers] tile outputs buffered at the spine's edge"
  return $buffers
}

# Timing object of a pin. The registers' names keep the escaped brackets
# of synthesis, and a tile's bus pins are read as bus bits.
proc pin_object {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tile input drivers
# An outer tile's inputs are reached over the inner tile, and the net's
# own driver in the spine then drives that wire: in engine-route-4,
# 1,103 pins missed the 320 ps transition limit at SS, most of them the
# operand bus at the far tiles (u_tile_4/op_row[49] at 802 ps). Each input
# of a tile whose pin lies more than 20 um from the rows gets a buffer at
# the spine's edge on the pin's line, which drives that pin alone.
proc buffer_tile_inputs {block} {
  set master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffers {}
  foreach entry [far_tile_pins $block $master 0] {
    lassign $entry input x y
    set name "[[$input getInst] getName]_[string map {[ _ ] {}} [[$input getMTerm] getName]]_feed"
    insert_buffer -buffer_cell [$master getName] -load_pins [pin_object $input] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    lappend buffers $name
  }
  utl::info FLW 976 "spine: [llength $buffers] tile inputs buffered at the spine's edge"
  return $buffers
}
