# ============================================================================
# pre_cts.tcl : SRAM and tile clock pins off the tree builder's nets
# ============================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs well before the spine's registers, and its allowance for insertion
# delay spread the registers' own latency over 500 ps. The SRAMs' and the
# tiles' clock pins leave the net here and are hung on the register tree
# after it is built (post_cts.tcl), which is built without that allowance
# (CTS_ARGS).
source $::env(COMMON_DIR)/pre_cts.tcl

# The engine's long clock wires (root to the tiles' and SRAMs' buffers, the
# trunk to the clock gates) run on M6 and M7 over the tiles and the spine.
# With M5's resistance the estimate put the outer tiles' clock pins 100 ps
# late and their slew at 250 ps, against what the routed M6 gives.
set_wire_rc -clock -layer M6

set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {$master eq "bfp_tile"} {
    set pin [$instance findITerm clk]
    lappend ::tile_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
    continue
  }
  if {![string match fakeram* $master]} {
    continue
  }
  set pin [$instance findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "pre_cts: [$instance getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 942 "pre_cts: [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins held off the tree"

# Clock gates in SLVT
# A gate is hung some 300 ps ahead of its registers, and an enable from an
# input port then has about 130 ps after its budget. The RVT gate's setup
# time at the slow corner was 90 ps of that, the SLVT one's about 50
# (engine-cts-9, u_result_path/u_gate from -114 to -71 ps). The footprint
# is the same, so nothing moves.
set slvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $instance swapMaster $slvt_gate
    incr swapped
  }
}
utl::info FLW 943 "pre_cts: $swapped clock gates swapped to ICGx1_ASAP7_75t_SL"
