# ============================================================================
# clock_trim.tcl : clock arrivals trimmed on the global routes
# ============================================================================

# The tree stage balances on placement estimates, which put the deep
# subtrees of the large gates too late. In engine-route-3 the operand
# network's three gates (1,575 registers, four buffer levels each) were
# clocked 64 ps before the other registers, and the result path's early
# gather clone 78 ps before them. The mean over every register, from which
# the port budgets count, then fell between the groups, and 211 port
# registers lay more than 46.9 ps from it. The global routes give the
# groups' offsets within about 10 ps of sign-off, so the gates are trimmed
# here.

set ::clock_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_delay_count  0

# Stray registers
# A register on a gated subtree's upper net, beside its buffers, takes that
# net's slow edge: u_result_path/writeback_square[7] hung 67 um from the
# gather clone's buffer with 152 ps of clock slew at TT (limit 60 ps). Such
# a register moves to the net of the nearest buffer below that clocks
# registers.
proc hang_stray_registers {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_root $net] ne ""} {
      continue
    }
    set leaves    {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master   [[$instance getMaster] getName]
      if {[string match SDF* $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master] && ![string match *_clock_* [$instance getName]]} {
        set output [[$instance findITerm Y] getNet]
        if {$output ne "NULL" && [llength [registers_below $output]]} {
          lappend leaves [list $output {*}[$instance getLocation]]
        }
      }
    }
    if {![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach entry $leaves {
        lassign $entry output leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best          $output
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 960 "clock_trim: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    }
  }
  return $moved
}

# Delay buffers behind a gate
# They go on the gate's own output, so that the shared tree net in front
# of it keeps its pins and its routes.
proc add_clock_delay {block gate count} {
  set output [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name   "[string map {/ _} [$gate getName]]_clock_delay_[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create $block $::clock_delay_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# The delay buffer that is a net's one load, or nothing
proc delay_buffer_on {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  return [expr {[string match *_clock_delay_* [$buffer getName]] ? $buffer : ""}]
}

proc remove_clock_delay {gate count} {
  set output  [[$gate findITerm GCLK] getNet]
  set removed 0
  while {$removed < $count} {
    set buffer [delay_buffer_on $output]
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Gates against the latest large group
# Moves between tree nets came in steps of 25 ps or more and shifted the
# other gates on those nets, and three passes on engine-route-3's global
# routes swung the load unit's gates between -25 and +24 ps. The gates are
# therefore only delayed, toward the latest mean among the gates of at
# least 64 registers, which the ungated registers also lie near. Each gate
# is measured before any is changed, since a changed net has no parasitics
# until it is routed again. Each delay buffer is taken as step ps, and a
# miss under three quarters of a step is left, since one buffer behind the
# operand network's gates gave about 25 ps and the gates then swung by a
# buffer from pass to pass.
proc latest_group {block root} {
  lassign [clock_sinks $block $root] ungated gates
  set latest ""
  foreach gate $gates {
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    set mean      [mean_arrival $registers CLK]
    if {[llength $registers] >= 64 && $mean ne "" && ($latest eq "" || $mean > $latest)} {
      set latest $mean
    }
  }
  return $latest
}

proc trim_clock_gates {block root target tolerance step} {
  lassign [clock_sinks $block $root] ungated gates
  set misses {}
  foreach gate $gates {
    set mean [mean_arrival [registers_below [[$gate findITerm GCLK] getNet]] CLK]
    if {$mean ne "" && abs($mean - $target) > $tolerance} {
      lappend misses [list $gate [expr {$mean - $target}]]
    }
  }
  set changed 0
  foreach entry $misses {
    lassign $entry gate miss
    set count [expr {int(abs($miss) / $step + 0.25)}]
    if {$count == 0} {
      continue
    }
    if {$miss < 0} {
      add_clock_delay $block $gate $count
      set action "$count delay buffers added"
    } elseif {[set removed [remove_clock_delay $gate $count]]} {
      set action "$removed delay buffers removed"
    } else {
      continue
    }
    incr changed
    utl::info FLW 961 "clock_trim: [$gate getName] registers [format %+.0f $miss] ps off [format %.0f $target] ps, $action"
  }
  return $changed
}

# Macro clock pins
# The SRAMs and tiles were aimed at the registers' mean at the tree stage.
# Their buffers move to the tree net that meets the trimmed mean less their
# advance or the tile's insertion delay.
proc aim_macro_clocks {block root} {
  set mean [mean_arrival [domain_registers $block $root] CLK]
  set nets [tree_nets $block $root]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![string match *_clock_buffer $name] && ![string match *_clock_driver $name]} {
      continue
    }
    set pin [clock_macro_pin $instance]
    if {$pin eq "NULL" || [leaf_root [[$instance findITerm A] getNet]] ne $root} {
      continue
    }
    # A tile's pin has a buffer behind its driver, and only the driver moves
    set macro [[[$pin getInst] getMaster] getName]
    if {[string match *_clock_driver $name]} {
      set target [expr {$mean - $::env(TILE_CLOCK_LATENCY)}]
    } elseif {[string match fakeram* $macro]} {
      set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE)}]
    } else {
      continue
    }
    refine_pin $nets $pin $instance $target
  }
}

# Macro clock pin behind a macro's own buffers
proc clock_macro_pin {buffer} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set instance [$load getInst]
    if {[[$instance getMaster] isBlock]} {
      return $load
    }
    if {![string match BUF* [[$instance getMaster] getName]]} {
      return NULL
    }
    set buffer $instance
  }
  return NULL
}

# The half of a leaf's registers farthest from its driver moves to a clone
# of the driver, beside it on the same input; returns the clone's name.
proc split_leaf {block instance registers} {
  lassign [$instance getLocation] x y
  set ranked {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend ranked [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set name  "[$instance getName]_split"
  for {set index 2} {[$block findInst $name] ne "NULL"} {incr index} {
    set name "[$instance getName]_split$index"
  }
  set master [$instance getMaster]
  set clone [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$instance findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach entry $far {
    lassign $entry distance iterm
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $name
}

# Slow leaves
# A leaf net whose registers see more clock slew than the limit gets a
# second driver, beside the first on the same input, for the half of its
# registers farthest from the first. At the far half's centre, the clone's
# longer input wire clocked its registers up to 30 ps late. The clock's slew limit at TT is 60 ps,
# and the clock wires' slew is nearly the same at every corner.
proc split_slow_leaves {block limit} {
  set split 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![string match BUF* [$master getName]] || [string match *_clock_* [$instance getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set worst 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match SDF* [[$load getMaster] getName]]} {
        set registers {}
        break
      }
      lappend registers $iterm
      set slew [get_property [get_pins "[$load getName]/CLK"] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $registers] < 2 || $worst <= $limit} {
      continue
    }
    set name [split_leaf $block $instance $registers]
    set far  [expr {[llength $registers] / 2}]
    incr split
    utl::info FLW 962 "clock_trim: [$output getName] at [format %.0f $worst] ps of clock slew, $far of [llength $registers] registers moved to $name"
  }
  return $split
}

# Registers on trunk nets
# The tree stage hangs far port registers on upper tree nets, which then
# also drive buffers across the die. In engine-route-4 such a net had
# 1,784 um of wire, its registers 127 ps of clock slew at TT (limit 60 ps),
# and the trim's later mean left four of them 52 to 77 ps early at SS, over
# the port-register bar of 46.9 ps. Each register on a net that also
# drives a tree buffer, and each port register more than tolerance
# before the mean, gets delay buffers of its own in front of its clock
# pin: enough steps to bring it within tolerance of the mean, and one at
# least on such a net. Brought to the mean itself, the compute reset
# register (83 ps early, four buffers) launched its fan-out 37 ps after
# the mean on engine-eco-7, and the command queue's head words then missed
# setup at SS by up to 57.6 ps.
proc hang_trunk_registers {block root step tolerance} {
  set mean  [mean_arrival [domain_registers $block $root] CLK]
  set ports [port_registers $block $root]
  set hung  0
  foreach instance [$block getInsts] {
    if {![string match SDF* [[$instance getMaster] getName]]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    set net       [$clock_pin getNet]
    if {$net eq "NULL" || [leaf_root $net] ne $root} {
      continue
    }
    set trunk 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
          && ![regexp {_clock_(buffer|driver)$} [$load getName]]} {
        set trunk 1
      }
    }
    set arrival [pin_arrival $instance CLK]
    if {$arrival eq ""} {
      continue
    }
    set early [expr {$mean - $arrival}]
    set count [expr {$early > $tolerance ? int(ceil(($early - $tolerance) / $step)) : 0}]
    if {$trunk} {
      set count [expr {max($count, 1)}]
    } elseif {$instance ni $ports || $count == 0} {
      continue
    }
    lassign [$instance getLocation] x y
    set base [string map {\\ {} / _ [ _ ] _ $ _} [$instance getName]]
    for {set index 0} {$index < $count} {incr index} {
      set name "${base}_clock_delay_[incr ::clock_delay_count]"
      insert_buffer -buffer_cell [$::clock_delay_master getName] -load_pins [pin_object $clock_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      [$clock_pin getNet] setSigType CLOCK
    }
    incr hung
    utl::info FLW 977 "clock_trim: [$instance getName] on [$net getName] at [format %+.0f [expr {-$early}]] ps from the mean, $count delay buffers"
  }
  return $hung
}

# Delay in front of a gate
# A gate's enable is checked at the gate's clock pin, which the delay
# buffers behind the gate put ahead of its registers. On engine-route-4
# st_ready reached the result path's feed clone, 261 um from the port, at
# -79.6 ps, and -46.8 ps after the ECO's repair, with three delay buffers
# (78 ps at SS) between the clone and the nested gate behind it. The
# buffers behind a gate move in front of it: its registers and its nested
# gates keep their arrival, and the enable check gains the buffers' delay.
proc lift_gate_delay {gate} {
  set output    [[$gate findITerm GCLK] getNet]
  set clock_pin [$gate findITerm CLK]
  set chain     {}
  set net       $output
  while {[set buffer [delay_buffer_on $net]] ne ""} {
    lappend chain $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  if {![llength $chain]} {
    return 0
  }
  set feed [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set first [[lindex $chain 0] findITerm A]
  $first disconnect
  $first connect $feed
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 979 "clock_trim: [$gate getName] takes its [llength $chain] delay buffers in front of its clock pin"
  return [llength $chain]
}


# Slow leaves on the routed database
# On engine-eco-8, 16 clock pins were over the clock slew limit at TT
# (60 ps): leaves that split_slow_leaves had left, since their net also
# clocked a load other than a register, or since their driver's name
# matched its filter for the tree's own delay cells. A leaf whose
# registers see more clock slew than limit is split as above; other loads
# on it stay with the first driver. engine-eco-9 also split the leaves of
# port registers more than 30 ps after the mean at SS: the clones, on the
# same input as the first driver, loaded the net above them, and the
# latest port register went from 45.3 to 55.6 ps after the mean at SS.
proc split_clock_leaves {block limit} {
  set split 0
  foreach instance [$block getInsts] {
    if {![string match BUF* [[$instance getMaster] getName]]
        || [regexp {_clock_(delay|buffer|driver)} [$instance getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set slew 0.0
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match SDF* [[$load getMaster] getName]]} {
        continue
      }
      lappend registers $iterm
      set value [get_property [get_pins "[$load getName]/CLK"] slew_max]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {[llength $registers] < 4 || $slew <= $limit} {
      continue
    }
    set name [split_leaf $block $instance $registers]
    incr split
    utl::info FLW 938 "clock_trim: [$output getName] at [format %.0f $slew] ps of clock slew,\
      [expr {[llength $registers] / 2}] of [llength $registers] registers moved to $name"
  }
  return $split
}

# Gates clocked late at the ports
# On engine-eco-9 the load unit's upper gate clones, on the last trunk
# net, clocked their row registers up to 55.6 ps after the mean at SS and
# 62.1 ps at FF, over the port-register bar of 46.9 ps, while the lower
# clones' lay near the mean. A gate whose latest port register lies more
# than tolerance after the mean moves its clock pin to the input of the
# trunk buffer that drives it, one step earlier, if its enable's setup
# slack at SS less that step stays above floor; setup repair follows. The
# step is read on the routed extraction before the move, since the moved
# trunk nets are then on their placement estimate; it counts the trunk
# net's wire to the gate as well as the buffer, and so is an upper bound,
# since on the earlier net the gate takes a branch of its own. On
# engine-eco-9 the trunk buffers all stood at (190, 80) um and the upper
# clones took the clock 82 ps after clk_trunk_12's buffer, over a 125 um
# branch: a step of 118 ps, which their enables (78.2 and 33.5 ps) could
# not give, so neither moved (variant r20).
proc advance_late_gates {block root tolerance floor} {
  set mean  [mean_arrival [domain_registers $block $root] CLK]
  set ports [dict create]
  foreach instance [port_registers $block $root] {
    dict set ports [$instance getName] 1
  }
  set moves {}
  foreach gate [lindex [clock_sinks $block $root] 1] {
    set latest ""
    foreach register [registers_below [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $ports [$register getName]]} {
        set arrival [pin_arrival $register CLK]
        if {$arrival ne ""} {
          set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        }
      }
    }
    if {$latest eq "" || $latest - $mean <= $tolerance} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    set driver    ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set step   [expr {[pin_arrival $gate CLK] - [pin_arrival $driver A]}]
    set_case_analysis 0 [get_ports scan_en]
    set enable [lindex [report_ends max slow "[$gate getName]/ENA"] 1]
    unset_case_analysis [get_ports scan_en]
    if {$enable eq "" || $enable - $step < $floor} {
      utl::info FLW 939 "clock_trim: [$gate getName] stays on [$net getName]: a step of\
        [format %.1f $step] ps would leave its enable [format %.1f [expr {$enable - $step}]] ps"
      continue
    }
    lappend moves $gate [[$driver findITerm A] getNet] $step $enable [expr {$latest - $mean}]
  }
  # The moves come after every gate is measured.
  set advanced {}
  foreach {gate feed step enable late} $moves {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    lappend advanced $gate
    utl::info FLW 939 "clock_trim: [$gate getName] from [$net getName] to [$feed getName],\
      [format %.1f $step] ps earlier, its latest port register [format %+.0f $late] ps from\
      the mean, its enable [format %.1f $enable] ps before the move"
  }
  return $advanced
}
