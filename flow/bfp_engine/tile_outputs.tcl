# ============================================================================
# tile_outputs.tcl : buffer chains of failing tile outputs, laid again
# ============================================================================

# Rows stand in the spine only, between SRAM columns, so repair's buffers on
# a long tile output are legalized far from its route. In engine-grt-5 the
# chain of u_tile_3/norm_peak[0] ran from the pin to the centre gap, back
# to the spine's edge and over to the normalizer, some 350 um, and held all
# 72 failing paths (-105.9 ps). Such a chain is taken out, down to the
# tile's spine buffer, and laid again along the top or bottom strip to the
# centre gap and down the gap, a buffer every 45 um.

source $::env(ENGINE_DIR)/spine.tcl
source $::env(ENGINE_DIR)/geometry.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Buffers in series from a net, each the only load of the net before it
proc buffer_chain {net} {
  set chain {}
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return $chain
    }
    set instance [[lindex $loads 0] getInst]
    if {![string match BUF* [[$instance getMaster] getName]]} {
      return $chain
    }
    lappend chain $instance
    set net [[$instance findITerm Y] getNet]
  }
}

# A buffer taken out: its loads move to its input net
proc bypass_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc centre_gap_x {} {
  lassign $::floorplan(columns,0) - g0_east
  lassign $::floorplan(columns,1) g1_west -
  set bank_width [[[ord::get_db] findMaster $::floorplan(bank_master)] getWidth]
  return [expr {($g0_east + $bank_width + $g1_west) / 2}]
}

# Points every step along a path of corners, the first corner left out
proc path_points {corners step} {
  set points {}
  set carry  $step
  for {set index 0} {$index + 3 < [llength $corners]} {incr index 2} {
    lassign [lrange $corners $index [expr {$index + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at $carry
    while {$at < $length} {
      set fraction [expr {double($at) / $length}]
      lappend points [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
      set at [expr {$at + $step}]
    }
    set carry [expr {$at - $length}]
  }
  return $points
}

proc relay_tile_output {block pin} {
  set net    [$pin getNet]
  set chain  [buffer_chain $net]
  set spine  ""
  foreach buffer $chain {
    if {[string match *_spine [$buffer getName]]} {
      set spine $buffer
    }
  }
  if {$spine eq ""} {
    return 0
  }
  foreach buffer $chain {
    if {$buffer ne $spine} {
      bypass_buffer $buffer
    }
  }

  # Loads and their centre
  set output [[$spine findITerm Y] getNet]
  set loads  [net_loads $output]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]

  # Spine's edge, strip, centre gap, loads
  lassign [$spine getLocation] spine_x spine_y
  set gap_x   [centre_gap_x]
  set corners [list $spine_x $spine_y $gap_x $spine_y $gap_x $load_y $load_x $load_y]
  set points  [path_points $corners [ord::microns_to_dbu 45.0]]

  # The relay nearest the loads is made first and takes them all
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set count  0
  set last_x $load_x
  set last_y $load_y
  for {set index [expr {[llength $points] - 2}]} {$index >= 0} {incr index -2} {
    lassign [lrange $points $index [expr {$index + 1}]] x y
    if {abs($x - $last_x) + abs($y - $last_y) < [ord::microns_to_dbu 20.0]} {
      continue
    }
    set name  [string map {/ _ [ _ ] {}} "[[$pin getInst] getName]_[[$pin getMTerm] getName]_relay_$count"]
    set relay [odb::dbInst_create $block $master $name]
    set feed  [odb::dbNet_create $block "${name}_net"]
    foreach load [net_loads $output] {
      $load disconnect
      $load connect $feed
    }
    [$relay findITerm A] connect $output
    [$relay findITerm Y] connect $feed
    $relay setLocation {*}[nearest_row_place $block $master $x $y]
    $relay setPlacementStatus PLACED
    set last_x $x
    set last_y $y
    incr count
  }
  utl::info FLW 936 "tile outputs: [[$pin getInst] getName]/[[$pin getMTerm] getName] chain of [llength $chain] buffers laid again with $count relays"
  return $count
}

# Tile outputs that start a path with negative slack
proc relay_failing_tile_outputs {block} {
  set relays 0
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "bfp_tile"} {
      continue
    }
    foreach pin [$tile getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set path [find_timing_paths -from [get_pins "[$tile getName]/[[$pin getMTerm] getName]"] -path_delay max]
      if {[llength $path] && [get_property $path slack] < 0} {
        incr relays [relay_tile_output $block $pin]
      }
    }
  }
  return $relays
}
