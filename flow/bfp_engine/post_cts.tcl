# ============================================================================
# post_cts.tcl : SRAM clock pins on the register tree, then repair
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

source $::env(COMMON_DIR)/post_cts.tcl
