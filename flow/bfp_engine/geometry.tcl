# ============================================================================
# geometry.tcl : floorplan coordinates of the engine, from the macro sizes
# ============================================================================

# Spacings (um)
set ::floorplan(tile_channel)    12.0
set ::floorplan(pin_gap)          8.0
set ::floorplan(group_channel)   12.0
set ::floorplan(centre_gap)       5.0
set ::floorplan(stack_gap)        2.16
set ::floorplan(aspect_ratio)     [expr { 4.0 / 3.0 }]
set ::floorplan(band_height)     40.0
set ::floorplan(strip_height)    48.0
set ::floorplan(row_halo)         2.0
set ::floorplan(row_min_width)   14.0

# Top-level grid (um)
# The die is a whole number of reserved-track periods wide (three M7
# tracks) and of eight rows and 45 M4 tracks tall.
set ::floorplan(track_pitch)      0.048
set ::floorplan(track_offset)     0.012
set ::floorplan(width_step)       0.192
set ::floorplan(height_step)      2.16
set ::floorplan(m7_pitch)         0.064
set ::floorplan(m7_offset)        0.016
set ::floorplan(m7_reserved_each) 3

# Macro masters
set ::floorplan(tile_master)      bfp_tile
set ::floorplan(bank_master)      fakeram_256x64
set ::floorplan(exponent_master)  fakeram7_256x32

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc microns { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc snap_up { value residue } {
  set pitch [dbu $::floorplan(track_pitch)]
  return [expr { $value + ($residue - $value) % $pitch }]
}

proc snap_down { value residue } {
  set pitch [dbu $::floorplan(track_pitch)]
  return [expr { $value - ($value - $residue) % $pitch }]
}

proc round_up { value step } {
  return [expr { (($value + $step - 1) / $step) * $step }]
}

# Reference points of a master, in its own frame: x of its first M5 supply
# strap (else of its first signal pin) and y of its first M4 signal pin.
proc pin_reference { master } {
  set strap_x ""
  set pin_x ""
  set pin_y ""
  foreach mterm [$master getMTerms] {
    set is_supply [expr { [$mterm getSigType] in {POWER GROUND} }]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" } {
          continue
        }
        set layer_name [$layer getName]
        set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $is_supply && $layer_name == "M5" && $strap_x == "" } {
          set strap_x $centre_x
        }
        if { !$is_supply && $layer_name == "M4" && $pin_y == "" } {
          set pin_x $centre_x
          set pin_y $centre_y
        }
      }
    }
  }
  if { $pin_y == "" } {
    utl::error FLW 960 "Master [$master getName] has no M4 signal pin."
  }
  if { $strap_x == "" } {
    set strap_x $pin_x
  }
  return [list $strap_x $pin_y]
}

# Origin residues that put the reference points of a master on the top's
# M5 columns and M4 rows in the given orientation.
proc origin_residue { master orient } {
  lassign [pin_reference $master] reference_x reference_y
  set width [$master getWidth]
  set height [$master getHeight]
  set track [dbu $::floorplan(track_offset)]
  if { $orient in {MY R180} } {
    set residue_x [expr { $track - $width + $reference_x }]
  } else {
    set residue_x [expr { $track - $reference_x }]
  }
  if { $orient in {MX R180} } {
    set residue_y [expr { $track - $height + $reference_y }]
  } else {
    set residue_y [expr { $track - $reference_y }]
  }
  return [list $residue_x $residue_y]
}

# Masters and sizes
set db [ord::get_db]
set tile_master [$db findMaster $::floorplan(tile_master)]
set bank_master [$db findMaster $::floorplan(bank_master)]
set exponent_master [$db findMaster $::floorplan(exponent_master)]
foreach master [list $tile_master $bank_master $exponent_master] {
  if { $master == "NULL" } {
    utl::error FLW 961 "A macro master of the engine is missing from the libraries."
  }
}
set tile_width      [$tile_master getWidth]
set tile_height     [$tile_master getHeight]
set bank_width      [$bank_master getWidth]
set bank_height     [$bank_master getHeight]
set exponent_width  [$exponent_master getWidth]
set exponent_height [$exponent_master getHeight]

set tile_channel  [dbu $::floorplan(tile_channel)]
set pin_gap       [dbu $::floorplan(pin_gap)]
set group_channel [dbu $::floorplan(group_channel)]
set band_height   [dbu $::floorplan(band_height)]
set strip_height  [dbu $::floorplan(strip_height)]

# Die
# Height: two tile rows and their channel, or the spine's stack of strip,
# four banks and band, whichever is taller. Width: four tiles, two tile
# channels, two pin-access gaps, two groups of two bank columns around
# their channel and a gap between the groups, widened to the outline's
# 4:3. Any width beyond the packed one goes to the gap between the groups.
set spine_stack [expr { $strip_height + 4 * $bank_height + 2 * [dbu $::floorplan(stack_gap)] + $band_height }]
set die_height [expr { max(2 * $tile_height + $tile_channel, $spine_stack) }]
set die_height [round_up $die_height [dbu $::floorplan(height_step)]]
set group_width [expr { 2 * $bank_width + $group_channel }]
set packed_width [expr { 4 * $tile_width + 2 * $tile_channel + 2 * $pin_gap \
  + 2 * $group_width + [dbu $::floorplan(centre_gap)] }]
set aspect_width [expr { round($die_height * $::floorplan(aspect_ratio)) }]
set die_width [round_up [expr { max($packed_width, $aspect_width) }] [dbu $::floorplan(width_step)]]
set ::floorplan(die) [list 0 0 $die_width $die_height]

# Tiles
# Tiles 0 to 3 hang on the left launch register and 4 to 7 on the right.
# On each side tile i+4 mirrors tile i: position 0 is lower far, 1 lower
# near, 2 upper near and 3 upper far, so each chain of four runs round a U
# and bank r of every group stands on the side and at the height of tile r.
# Far and upper tiles move towards their neighbours to reach the grid, so
# no channel grows beyond its plan.
foreach index {0 1 2 3 4 5 6 7} {
  set position [expr { $index % 4 }]
  set east [expr { $index >= 4 }]
  set upper [expr { $position >= 2 }]
  set near [expr { $position == 1 || $position == 2 }]
  set orient [lindex {R0 MX MY R180} [expr { 2 * $east + $upper }]]
  lassign [origin_residue $tile_master $orient] residue_x residue_y

  if { !$east && !$near } {
    set x [snap_up 0 $residue_x]
  } elseif { !$east } {
    set x [snap_down [expr { $tile_width + $tile_channel }] $residue_x]
  } elseif { $near } {
    set x [snap_up [expr { $die_width - 2 * $tile_width - $tile_channel }] $residue_x]
  } else {
    set x [snap_down [expr { $die_width - $tile_width }] $residue_x]
  }
  if { $upper } {
    set y [snap_down [expr { $tile_height + $tile_channel }] $residue_y]
  } else {
    set y [snap_up 0 $residue_y]
  }
  set ::floorplan(tile,$index) [list $x $y $orient]
  if { $near && !$east } {
    set spine_left [expr { $x + $tile_width }]
  } elseif { $near } {
    set spine_right $x
  }
}
set ::floorplan(spine) [list $spine_left 0 $spine_right $die_height]

# Bank columns
# Each group's west column holds rows 0 to 3 (the left tiles) with pins
# east, and its east column rows 4 to 7 with pins west, both facing the
# group channel. G1 is laid out as G0, measured from the east pin gap.
lassign [origin_residue $bank_master MY] west_residue bank_residue_y
lassign [origin_residue $bank_master R0] east_residue
set g0_west [snap_up [expr { $spine_left + $pin_gap }] $west_residue]
set g0_east [snap_down [expr { $g0_west + $bank_width + $group_channel }] $east_residue]
set g1_east [snap_down [expr { $spine_right - $pin_gap - $bank_width }] $east_residue]
set g1_west [snap_up [expr { $g1_east - $group_channel - $bank_width }] $west_residue]
set ::floorplan(columns,0) [list $g0_west $g0_east]
set ::floorplan(columns,1) [list $g1_west $g1_east]
set ::floorplan(centre_gap_actual) [expr { $g1_west - $g0_east - $bank_width }]
if { $::floorplan(centre_gap_actual) < 0 } {
  utl::error FLW 962 "The bank groups overlap at the spine's centre."
}

# Bank levels, band and strip
# The two banks of a level pair stand a stack gap apart. Abutting, the upper
# bank's lowest M4 pin (rd_out[0]) lay 48 nm above the lower bank's M4
# obstruction, whose corner broke the end-of-line keep-out of the pin's
# wire: one M4 spacing mark at each of the ten abutting SRAMs in
# engine-route-1. The gap is narrower than the rows' macro halo, so it
# holds no cells.
set level0 [snap_up $strip_height $bank_residue_y]
set stack_gap [dbu $::floorplan(stack_gap)]
set level1 [snap_up [expr { $level0 + $bank_height + $stack_gap }] $bank_residue_y]
set band_bottom [expr { $level1 + $bank_height }]
set level2 [snap_up [expr { $band_bottom + $band_height }] $bank_residue_y]
set level3 [snap_up [expr { $level2 + $bank_height + $stack_gap }] $bank_residue_y]
if { $level3 + $bank_height > $die_height } {
  utl::error FLW 963 "The spine's banks do not fit under the die's top edge."
}
set ::floorplan(levels) [list $level0 $level1 $level2 $level3]
set ::floorplan(band) [list $g0_west $band_bottom [expr { $g1_east + $bank_width }] $level2]
set ::floorplan(strip) [list $g0_west 0 [expr { $g1_east + $bank_width }] $level0]
set ::floorplan(pin_gap,west) [list $spine_left 0 [expr { $spine_left + $pin_gap }] $die_height]
set ::floorplan(pin_gap,east) [list [expr { $spine_right - $pin_gap }] 0 $spine_right $die_height]

# Mantissa bank r of group g
foreach group {0 1} {
  lassign $::floorplan(columns,$group) west_x east_x
  foreach row {0 1 2 3 4 5 6 7} {
    set level [lindex $::floorplan(levels) [expr { $row % 4 }]]
    if { $row < 4 } {
      set ::floorplan(bank,$group,$row) [list $west_x $level MY]
    } else {
      set ::floorplan(bank,$group,$row) [list $east_x $level R0]
    }
  }
}

# Exponent banks
# Upright in the strip under the inner column of their group, a stack gap
# below its lowest bank, with their pins on the same line as the column's
# pins, so both groups' exponent banks face the spine's centre.
lassign [origin_residue $exponent_master R0] residue_x residue_y
set y [snap_down [expr { $level0 - $stack_gap - $exponent_height }] $residue_y]
set ::floorplan(exponent,0) [list [snap_up $g0_east $residue_x] $y R0]
lassign [origin_residue $exponent_master MY] residue_x residue_y
set x [expr { $g1_west + $bank_width - $exponent_width }]
set ::floorplan(exponent,1) [list [snap_down $x $residue_x] $y MY]

# Reserved M7 tracks
set ::floorplan(m7_reserved) {}
set pitch [dbu [expr { $::floorplan(m7_pitch) * $::floorplan(m7_reserved_each) }]]
for { set x [dbu $::floorplan(m7_offset)] } { $x < $die_width } { incr x $pitch } {
  lappend ::floorplan(m7_reserved) $x
}
