# ============================================================================
# post_cts.tcl : clock structure of the engine around the built tree
# ============================================================================

# The tree builder balances the registers of each clock root and of each
# clock gate apart. This script then joins them into one structure, per
# clock: a delay on the trunk below the root buffer, each clock gate hung
# where its subtree ends with the ungated registers, the SRAMs a set time
# earlier, and each tile early by its own insertion delay. Timing repair
# follows on the finished structure.

set block [ord::get_db_block]
source $::env(ENGINE_DIR)/spine.tcl
source $::env(ENGINE_DIR)/clock_tree.tcl

# Port buffers
# The placer draws each port's buffer toward its logic, up to 90 um from
# the pin, and the port's own driver then drives that wire: ld_valid took
# 116 ps to its buffer at the slow corner. Each port buffer moves to the
# rows' nearest place to its pin, which for a pin beside a tile is the
# spine's edge; the buffer then drives the long wire.
proc place_port_buffers {block} {
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm    [lindex [$net getITerms] 0]
    set instance [$iterm getInst]
    # The clock ports drive their tree's root buffer, which stays
    if {![string match BUF* [[$instance getMaster] getName]] || [$instance isFixed]
        || [string match clkbuf* [$instance getName]]} {
      continue
    }
    set box [$bterm getBBox]
    lassign [nearest_row_place $block [$instance getMaster] \
               [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    $instance setLocation $x $y
    incr moved
  }
  utl::info FLW 953 "post_cts: $moved port buffers moved beside their pins"
}

# Clock gates
# The builder, told to leave insertion delay alone (CTS_ARGS), hangs each
# clock gate on a leaf, and the gate's own subtree then clocks its
# registers some 200 ps after the ungated ones. Each gate moves up to the
# tree net whose arrival, plus the gate's subtree, meets the ungated
# registers' mean arrival, so that gated and ungated registers are clocked
# together.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Root buffer of a clock: the buffer on the port's net
proc root_buffer {block root} {
  foreach iterm [[$block findNet $root] getITerms] {
    set instance [$iterm getInst]
    if {[string match BUF* [[$instance getMaster] getName]]} {
      return $instance
    }
  }
  utl::error FLW 950 "post_cts: no root buffer on $root"
}

set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Rows stand in the spine only, so a tile's clock buffer stands at the
# spine's edge on the line of the tile's clock pin. The wire from there
# runs straight to the pin, over the inner tile on M6 for an outer tile
# (some 76 um). Its resistance and the pin's 21 fF set the slew at the
# pin, so the wire is twice as wide as the default on M4 to M7, and
# spaced as wide, which halves its resistance.
proc hang_tiles {block net} {
  set tech   [ord::get_db_tech]
  # The tiles' clock wires keep twice the minimum spacing at the minimum
  # width. Twice the width routed, but the flow's deck rejects it: a width
  # may not be an even multiple of the minimum (M4.W.3 to M7.W.3), and the
  # router's patches at the wide wires' bends broke M5's rect-only rule.
  set widths   {}
  set spacings {}
  foreach layer_name {M4 M5 M6 M7} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]
    lappend widths   $layer_name $width
    lappend spacings $layer_name [expr {2.0 * $width}]
  }
  create_ndr -name tile_clock -width $widths -spacing $spacings
  set master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set buffers {}
  foreach entry $::tile_clock_pins {
    lassign $entry pin root
    set tile    [$pin getInst]
    set pin_box [$pin getBBox]
    set place   [nearest_row_place $block $master [$pin_box xMin] [$pin_box yMin]]
    set buffer  [hang_pin $block $pin $net [$tile getName] $place]
    assign_ndr -ndr tile_clock -net [[[$buffer findITerm Y] getNet] getName]

    # The long wire from the trunk to the spine's edge has a driver of its
    # own beside the trunk, on the same rule, so that no trunk net carries
    # it. The driver is what later moves along the trunk.
    set driver [odb::dbInst_create $block $master "[$tile getName]_clock_driver"]
    set feed   [odb::dbNet_create $block "[$tile getName]_clock_feed"]
    $feed setSigType CLOCK
    set input  [$buffer findITerm A]
    $input disconnect
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $feed
    $input connect $feed
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $driver setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    $driver setPlacementStatus PLACED
    assign_ndr -ndr tile_clock -net [$feed getName]
    lappend buffers [list $pin $driver]
    utl::info FLW 946 "post_cts: [$tile getName]/clk buffer at ([ord::dbu_to_microns [lindex $place 0]], [ord::dbu_to_microns [lindex $place 1]]) um, driven from [$net getName]"
  }
  return $buffers
}

place_port_buffers $block
buffer_tile_outputs $block
estimate_parasitics -placement

# Clock gate splits
# A gate is hung ahead of its registers by its own subtree, so an enable
# from an input port has about 130 ps after its budget. The load unit's and
# the result path's gates missed by up to 114 ps (engine-cts-9). A gate
# whose enable would miss by less than 50 ps once hung is split into
# clones ahead of the lowest level of its subtree with at most 8 buffers,
# each then that many buffers shallower and hung that much later. With 32,
# the load unit's gates became 17 clones each, spread 180 um along the
# spine, and no tree net near them had their arrival.
set split_margin 50.0
foreach root {clk hclk} {
  lassign [clock_sinks $block $root] ungated gates
  set ungated_mean [mean_arrival $ungated CLK]
  foreach gate $gates {
    set below        [registers_below [[$gate findITerm GCLK] getNet]]
    set gated_mean   [mean_arrival $below CLK]
    set gate_arrival [pin_arrival $gate CLK]
    set path         [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max]
    if {$gated_mean eq "" || $gate_arrival eq "" || ![llength $path]} {
      continue
    }
    set target    [expr {$ungated_mean - ($gated_mean - $gate_arrival)}]
    set predicted [expr {[get_property $path slack] - ($gate_arrival - $target)}]
    if {$predicted >= $split_margin} {
      continue
    }
    set name   [$gate getName]
    set clones [split_gate $block $gate 8]
    utl::info FLW 957 "post_cts: $name ([llength $below] registers, enable slack [format %.0f $predicted] ps once hung) split into $clones clones"
  }
}
estimate_parasitics -placement

# Nested clock gates
# A gate inside another gate's subtree (the result path's writeback gate
# behind its gather gate) was clocked through both subtrees, and its 128
# registers came 114 ps after the mean in engine-route-3, which gave hold
# misses of up to 26.5 ps at FF. Each such gate gets a clone of its outer
# gate, beside it, that drives its clock pin alone. The clone is then hung
# like any gate, through a buffer of its own.
set ::feed_clones {}
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]] && [$instance getName] ni $::feed_clones} {
    set outer [feed_nested_gate $block $instance]
    if {$outer ne "NULL"} {
      utl::info FLW 958 "post_cts: nested gate [$instance getName] fed by a clone of [$outer getName]"
    }
  }
}
estimate_parasitics -placement

foreach root {clk hclk} {
  lassign [clock_sinks $block $root] ungated gates
  set ungated_mean [mean_arrival $ungated CLK]
  if {$ungated_mean eq ""} {
    utl::error FLW 948 "post_cts: no ungated register arrival on $root"
  }
  set root_instance [root_buffer $block $root]
  set root_arrival  [pin_arrival $root_instance Y]

  # Each gate's subtree depth, and how late the ungated tree must be for
  # the deepest gate, hung at the root buffer, to keep up
  set depths  {}
  set deepest 0.0
  foreach gate $gates {
    set below        [registers_below [[$gate findITerm GCLK] getNet]]
    set gated_mean   [mean_arrival $below CLK]
    set gate_arrival [pin_arrival $gate CLK]
    if {$gated_mean eq "" || $gate_arrival eq ""} {
      continue
    }
    set depth [expr {$gated_mean - $gate_arrival}]
    lappend depths [list $gate $depth [llength $below]]
    set deepest [expr {max($deepest, $depth)}]
  }
  set delay [expr {$root_arrival + 10.0 + $deepest - $ungated_mean}]

  # The tiles hang on the root net through their own buffers at the
  # spine's edge, and their registers follow their clock pins by
  # TILE_CLOCK_LATENCY. The ungated registers must come no earlier than
  # the latest tile's registers, so the trunk takes that delay too, with
  # 10 ps to spare; refine_pin later moves an early tile down the trunk.
  set root_net [[$root_instance findITerm Y] getNet]
  set tile_instances {}
  if {$root eq "clk"} {
    set ::tile_buffers [hang_tiles $block $root_net]
    estimate_parasitics -placement
    foreach entry $::tile_buffers {
      lassign $entry pin buffer
      lappend tile_instances [$buffer getName]
      set arrival [pin_arrival [$pin getInst] clk]
      set delay   [expr {max($delay, $arrival + $::env(TILE_CLOCK_LATENCY) + 10.0 - $ungated_mean)}]
    }
  }

  # Trunk delay: buffers between the root buffer and the rest of the tree
  set chain 0
  if {$delay > 10.0} {
    set loads    [lmap iterm [$root_net getITerms] {
      expr {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $tile_instances ? [continue] : $iterm}
    }]
    set count    [expr {int(ceil($delay / 25.0))}]
    set driver   $root_net
    lassign [$root_instance getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $buffer_master "${root}_trunk_delay_$index"]
      set net    [odb::dbNet_create $block "${root}_trunk_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driver $net
      incr chain
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver
    }
    estimate_parasitics -placement
    set ungated_mean [mean_arrival $ungated CLK]
  }
  utl::info FLW 951 "post_cts: $root trunk delayed by $chain buffers for [format %.0f $delay] ps, ungated registers now at [format %.0f $ungated_mean] ps"

  # Gates onto the tree net whose arrival and their depth meet the
  # ungated registers' mean
  set nets [tree_nets $block $root]
  set clone_buffers {}
  foreach entry $depths {
    lassign $entry gate depth count
    set target [expr {$ungated_mean - $depth}]
    lassign [$gate getLocation] x y
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    if {[$gate getName] in $::feed_clones} {
      lassign [pick_net $nets [expr {$target - 20.0}] $x $y] net arrival
      set buffer [hang_pin $block $clock_pin $net [string map {/ _} [$gate getName]]]
      lappend clone_buffers [list $clock_pin $buffer $target]
    } else {
      lassign [pick_net $nets $target $x $y] net arrival
      $clock_pin connect $net
    }
    utl::info FLW 949 "post_cts: [$gate getName] ($count registers, [format %.0f $depth] ps deep) on [$net getName] at [format %.0f $arrival] ps, target [format %.0f $target] ps"
  }
  estimate_parasitics -placement
  foreach entry $clone_buffers {
    lassign $entry clock_pin buffer target
    refine_pin $nets $clock_pin $buffer $target
  }
}

# SRAMs
# Each SRAM clock pin is hung, through a buffer of its own on the tree net
# nearest in place among those within 15 ps of the target (less 20 ps for
# the buffer), SRAM_CLOCK_ADVANCE before the compute registers' mean
# arrival. The SRAMs' inputs need 50 ps of hold at every
# corner, which that skew gives them without a delay buffer on each of
# some 2,400 pins; their read data leaves earlier in turn.
lassign [clock_sinks $block clk] ungated gates
set sram_target  [expr {[mean_arrival $ungated CLK] - $::env(SRAM_CLOCK_ADVANCE)}]
set sram_buffers {}
set nets        [tree_nets $block clk]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  lassign [pick_net $nets [expr {$sram_target - 20.0}] $x $y] net arrival
  lappend sram_buffers [list $pin [hang_pin $block $pin $net [string map {/ _} [[$pin getInst] getName]]]]
  utl::info FLW 944 "post_cts: [[$pin getInst] getName]/clk on [$net getName] at [format %.0f $arrival] ps, target [format %.0f $sram_target] ps"
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  refine_pin $nets {*}$entry $sram_target
}
estimate_parasitics -placement

# Tiles
# A tile's registers are clocked TILE_CLOCK_LATENCY after its clock pin
# (the mean from the tile's routed slow view). Each tile's pin gets a
# buffer of its own on the tree net whose slow arrival is nearest to the
# compute registers' mean arrival less that latency and the buffer, so
# that the tile's registers are clocked with the spine's.

# Compute-clock registers, gated ones included (their trace stops at the
# gate and gives no root)
set registers {}
foreach instance [$block getInsts] {
  if {![string match SDF* [[$instance getMaster] getName]]} {
    continue
  }
  set root [leaf_root [[$instance findITerm CLK] getNet]]
  if {$root eq "clk" || ($root eq "" && [stitch_domain $instance] eq "clk")} {
    lappend registers $instance
  }
}
set register_mean [mean_arrival $registers CLK]
if {$register_mean eq ""} {
  utl::error FLW 945 "post_cts: no register arrival on clk"
}
set target [expr {$register_mean - $::env(TILE_CLOCK_LATENCY)}]
set nets   [tree_nets $block clk]
foreach entry $::tile_buffers {
  refine_pin $nets {*}$entry $target
}
estimate_parasitics -placement
utl::info FLW 947 "post_cts: compute registers' mean clock arrival [format %.1f $register_mean] ps, tile latency $::env(TILE_CLOCK_LATENCY) ps"

# Port registers
balance_port_registers $block
estimate_parasitics -placement

# Hold cells
# The RVT HB delay cells give hold delay in less area than BUFx2 chains
# and are let back in for this repair only (the platform's list bars every
# xp cell). With them the tree stage's repair placed 1,316 cells where it
# placed 4,223 buffers (engine-cts-7 against engine-cts-6).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R}]

source $::env(COMMON_DIR)/post_cts.tcl
