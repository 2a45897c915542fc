# ============================================================================
# post_cts.tcl : SRAM and tile clock pins on the register tree, then repair
# ============================================================================

# Each SRAM clock pin joins the leaf net of the nearest register that the
# same root clocks through tree buffers alone (no clock gate between), so
# that the SRAM is clocked with the registers around it.
set block [ord::get_db_block]

# Root net of a register's clock pin, through buffers and inverters only
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$instance getMaster] getName]]} {
      return ""
    }
    set net [[$instance findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Candidate leaves: registers on ungated branches, by root
array set leaves {}
array set root_of {}
foreach instance [$block getInsts] {
  if {![string match SDF* [[$instance getMaster] getName]]} {
    continue
  }
  set net [[$instance findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![info exists root_of($name)]} {
    set root_of($name) [leaf_root $net]
  }
  if {$root_of($name) ne ""} {
    lappend leaves($root_of($name)) [list {*}[$instance getLocation] $net]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry pin root
  if {![info exists leaves($root)]} {
    utl::error FLW 943 "post_cts: no register leaf of $root for [[$pin getInst] getName]"
  }
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves($root) {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 944 "post_cts: [[$pin getInst] getName]/clk on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um off"
}


# Tiles
# A tile's registers are clocked TILE_CLOCK_LATENCY after its clock pin
# (the mean from the tile's routed slow view). Each tile's pin gets a
# buffer of its own, fed from the ungated tree net whose slow arrival is
# nearest to the spine registers' mean arrival less that latency and the
# buffer, so that the tile's registers are clocked with the spine's.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

set register_sum   0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
if {$register_count == 0} {
  utl::error FLW 945 "post_cts: no register arrival on clk"
}
set register_mean  [expr {$register_sum / $register_count}]
set buffer_delay   20.0
set target         [expr {$register_mean - $::env(TILE_CLOCK_LATENCY) - $buffer_delay}]

set candidates {}
foreach instance [$block getInsts] {
  if {![string match BUF* [[$instance getMaster] getName]]} {
    continue
  }
  set input [[$instance findITerm A] getNet]
  set output [[$instance findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [leaf_root $output] ne "clk"} {
    continue
  }
  set arrival [get_property [get_pins [$instance getName]/Y] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend candidates [list $output $arrival {*}[$instance getLocation]]
  }
}
set root_net [$block findNet clk]
set root_box [[lindex [$root_net getBTerms] 0] getBBox]
lappend candidates [list $root_net 0.0 [$root_box xMin] [$root_box yMin]]

set rows_left  {}
set rows_right {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_left  [expr {$rows_left  eq "" ? [$box xMin] : min($rows_left,  [$box xMin])}]
  set rows_right [expr {$rows_right eq "" ? [$box xMax] : max($rows_right, [$box xMax])}]
}
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set dbu           [$block getDbUnitsPerMicron]

foreach entry $::tile_clock_pins {
  lassign $entry pin root
  set tile [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x   [$pin_box xMin]
  set pin_y   [$pin_box yMin]

  # Nearest candidate within 15 ps of the target, else the nearest in time
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set miss     [expr {abs($arrival - $target)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost     [expr {($miss > 15.0 ? 1e9 + $miss * 1e6 : 0) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
      set best_time $arrival
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "[$tile getName]_clock_buffer"]
  set net    [odb::dbNet_create $block "[$tile getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set buffer_x [expr {min(max($pin_x, $rows_left + 2 * $dbu), $rows_right - 4 * $dbu)}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 946 "post_cts: [$tile getName]/clk on [$best getName] ([format %.1f $best_time] ps, target [format %.1f $target] ps)"
}
utl::info FLW 947 "post_cts: spine registers' mean clock arrival [format %.1f $register_mean] ps over $register_count, tile latency $::env(TILE_CLOCK_LATENCY) ps"

source $::env(COMMON_DIR)/post_cts.tcl
