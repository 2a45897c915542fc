# ============================================================================
# clock_tree.tcl : arrivals and nets of the built clock tree
# ============================================================================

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

proc pin_arrival {instance pin} {
  set arrival [get_property [get_pins "[$instance getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# Clock port of a register, through buffers, inverters and clock gates
proc stitch_domain {instance} {
  set net [[$instance findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc mean_arrival {instances pin} {
  set sum   0.0
  set count 0
  foreach instance $instances {
    set arrival [pin_arrival $instance $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Tree nets of a root: outputs of buffers that the root reaches without a
# gate, with their arrival and place. The port's own net stays out: it
# should drive the root buffer alone.
proc tree_nets {block root} {
  set nets {}
  foreach instance [$block getInsts] {
    if {![string match BUF* [[$instance getMaster] getName]]} {
      continue
    }
    # A macro pin's own buffer drives that pin alone
    if {[string match *_clock_buffer [$instance getName]] || [string match *_clock_driver [$instance getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL" || [leaf_root $output] ne $root} {
      continue
    }
    set arrival [pin_arrival $instance Y]
    if {$arrival ne ""} {
      lappend nets [list $output $arrival {*}[$instance getLocation]]
    }
  }
  return $nets
}

# Of the nets within 15 ps of a target arrival the nearest, else the
# nearest in time
proc pick_net {nets target x y} {
  set best ""
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    set miss     [expr {abs($arrival - $target)}]
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set cost     [expr {($miss > 15.0 ? 1e9 + $miss * 1e6 : 0) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      [list $net $arrival]
      set best_cost $cost
    }
  }
  return $best
}

# Port registers
# The port budgets count from the port registers' mean arrival. An
# ungated one that the tree clocks more than 30 ps off that mean moves to
# the nearest tree net at the mean, two at most on a net. In
# engine-route-1 the compute reset register was at +90 ps, and in
# engine-cts-8 the leaves alone gave no net earlier than the late
# registers' own. Scan and test ports are held by case analysis in the
# functional mode, and stay out.
proc balance_port_registers {block} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|scan_.*|test_.*)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_registers {}
  foreach cell [lsort -unique [concat \
      [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]]] {
    set instance [sta::sta_to_db_inst $cell]
    if {$instance ne "NULL" && [string match SDF* [[$instance getMaster] getName]]
        && [stitch_domain $instance] eq "clk"} {
      lappend port_registers $instance
    }
  }
  set port_mean [mean_arrival $port_registers CLK]
  set nets  [tree_nets $block clk]
  set added [dict create]
  set moved {}
  foreach instance $port_registers {
    set clock_pin [$instance findITerm CLK]
    set arrival   [pin_arrival $instance CLK]
    if {[leaf_root [$clock_pin getNet]] ne "clk" || $arrival eq "" || abs($arrival - $port_mean) <= 30.0} {
      continue
    }
    set open_nets {}
    foreach entry $nets {
      if {![dict exists $added [lindex $entry 0]] || [dict get $added [lindex $entry 0]] < 2} {
        lappend open_nets $entry
      }
    }
    lassign [$instance getLocation] x y
    lassign [pick_net $open_nets [expr {$port_mean - 10.0}] $x $y] net net_arrival
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    dict incr added $net
    lappend moved $old_net $net
    utl::info FLW 955 "clock_tree: port register [$instance getName] clock at [format %.0f $arrival] ps moved to [$net getName] ([format %.0f $net_arrival] ps)"
  }
  utl::info FLW 956 "clock_tree: [expr {[llength $moved] / 2}] of [llength $port_registers] port registers moved to the mean arrival, [format %.0f $port_mean] ps"
  return [lsort -unique $moved]
}

# Buffer levels below a clock gate, down to the first net that also
# drives something other than a buffer
proc gate_buffer_levels {gate} {
  set levels {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set level {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        if {![string match BUF* [[$instance getMaster] getName]]} {
          return $levels
        }
        lappend level $instance
      }
    }
    if {![llength $level]} {
      return $levels
    }
    lappend levels $level
    # The builder's dummy loads drive nothing
    set nets {}
    foreach buffer $level {
      set net [[$buffer findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $levels
}

# Clock gate split into clones, one in front of each buffer of the deepest
# level that has at most max_clones buffers. The levels above go, so each
# clone's subtree is that many buffers shallower.
proc split_gate {block gate max_clones} {
  set levels [gate_buffer_levels $gate]
  set depth 0
  for {set index 1} {$index < [llength $levels]} {incr index} {
    if {[llength [lindex $levels $index]] <= $max_clones} {
      set depth $index
    }
  }
  if {$depth == 0} {
    return 0
  }

  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set count 0
  set removed [list $gate]
  foreach buffer [lindex $levels $depth] {
    if {[[$buffer findITerm Y] getNet] eq "NULL"} {
      lappend removed $buffer
      continue
    }
    set clone [odb::dbInst_create $block $master "[$gate getName]_$count"]
    foreach {pin net} $inputs {
      [$clone findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block "[$gate getName]_clock_$count"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $output
    $clone setLocation {*}[$buffer getLocation]
    $clone setPlacementStatus PLACED
    incr count
  }

  # The gate and the buffers above the clones
  foreach level [lrange $levels 0 [expr {$depth - 1}]] {
    lappend removed {*}$level
  }
  set nets {}
  foreach instance $removed {
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $instance
  }
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $count
}
