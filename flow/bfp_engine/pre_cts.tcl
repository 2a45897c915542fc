# ============================================================================
# pre_cts.tcl : SRAM clock pins off the tree builder's nets
# ============================================================================

# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs well before the spine's registers. Their clock pins leave the net
# here and join the register tree's leaves after it is built (post_cts.tcl).
source $::env(COMMON_DIR)/pre_cts.tcl

set ::sram_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$instance getMaster] getName]]} {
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
utl::info FLW 942 "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
