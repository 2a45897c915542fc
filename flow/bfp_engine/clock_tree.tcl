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

# Registers clocked from a net through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master   [[$instance getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $instance
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$instance findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$instance findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    }
  }
  return $found
}

# Registers and clock gates hung on a root's tree
proc clock_sinks {block root} {
  set ungated {}
  set gates   {}
  foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} {
      continue
    }
    set net [[$instance findITerm CLK] getNet]
    if {$net eq "NULL" || [leaf_root $net] ne $root} {
      continue
    }
    if {[string match ICG* $master]} {
      lappend gates $instance
    } else {
      lappend ungated $instance
    }
  }
  return [list $ungated $gates]
}

# Registers of a clock, gated ones included
proc domain_registers {block root} {
  set registers {}
  foreach instance [$block getInsts] {
    if {[string match SDF* [[$instance getMaster] getName]] && [stitch_domain $instance] eq $root} {
      lappend registers $instance
    }
  }
  return $registers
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
    # Own buffers of macro pins and delays of gates
    if {[regexp {_clock_(buffer|driver|delay_[0-9]+)$} [$instance getName]]} {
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

# A macro clock pin gets a buffer of its own, placed halfway between the
# tree buffer that drives the chosen net and the pin, which halves the
# longest wire of the two. With place_at, the buffer goes there instead.
proc hang_pin {block pin net name {place_at {}}} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] "${name}_clock_buffer"]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set pin_box [$pin getBBox]
  set sink_x  [$pin_box xMin]
  set sink_y  [$pin_box yMin]
  set driver_x $sink_x
  set driver_y $sink_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  if {[llength $place_at] == 2} {
    $buffer setLocation {*}$place_at
  } else {
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Once hung, a macro's clock pin arrives later than its tree net by the
# buffer and the wires. Where it misses its target by more than 15 ps,
# the buffer moves to the tree net that is earlier or later by that miss.
proc refine_pin {nets pin buffer target} {
  set instance [$pin getInst]
  set arrival  [pin_arrival $instance [[$pin getMTerm] getName]]
  if {$arrival eq "" || abs($arrival - $target) <= 15.0} {
    return
  }
  set input     [$buffer findITerm A]
  set net       [$input getNet]
  set net_time  [pin_arrival $buffer A]
  lassign [$buffer getLocation] x y
  lassign [pick_net $nets [expr {$net_time - ($arrival - $target)}] $x $y] better better_time
  $input disconnect
  $input connect $better
  utl::info FLW 952 "post_cts: [$instance getName] clock at [format %.0f $arrival] ps for [format %.0f $target] ps, buffer moved from [$net getName] to [$better getName] ([format %.0f $better_time] ps)"
}

# Port registers
# Registers behind data inputs and ahead of data outputs. Scan and test
# ports are held by case analysis in the functional mode, and stay out.
proc port_registers {block root} {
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
  set registers {}
  foreach cell [lsort -unique [concat \
      [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]]] {
    set instance [sta::sta_to_db_inst $cell]
    if {$instance ne "NULL" && [string match SDF* [[$instance getMaster] getName]]
        && [stitch_domain $instance] eq $root} {
      lappend registers $instance
    }
  }
  return $registers
}

# The port budgets count from the register nearest the clock's mean
# arrival over all its registers. An ungated port register that the tree
# clocks more than 30 ps off that mean moves to
# the nearest tree net at the mean, two at most on a net. In
# engine-route-1 the compute reset register was at +90 ps, and in
# engine-cts-8 the leaves alone gave no net earlier than the late
# registers' own.
proc balance_port_registers {block} {
  set port_registers [port_registers $block clk]
  set port_mean [mean_arrival [domain_registers $block clk] CLK]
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

# Clock gate driving a net, through buffers and inverters
proc driving_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Unloaded buffers up the tree
proc prune_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Nested gate fed by its own clone of the outer gate
proc feed_nested_gate {block gate} {
  set clock_pin [$gate findITerm CLK]
  set old_net   [$clock_pin getNet]
  set outer     [driving_gate $old_net]
  if {$outer eq "NULL"} {
    return NULL
  }
  set clone [odb::dbInst_create $block [$outer getMaster] "[$gate getName]_feed"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$outer findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block "[$gate getName]_feed_clock"]
  $output setSigType CLOCK
  [$clone findITerm GCLK] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  $clone setLocation {*}[$gate getLocation]
  $clone setPlacementStatus PLACED
  lappend ::feed_clones [$clone getName]
  prune_net $old_net
  return $outer
}
