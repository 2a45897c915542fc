# ============================================================================
# bfp_tile.sdc : tile constraints, functional and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# SIGNOFF_MODE is func or shift. Without it the file gives the flow's view:
# functional clocks with scan_en left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "bfp_tile.sdc: unknown mode $mode"
}

# Timing views are written with SDC_DRIVING_CELL=0, because
# write_timing_model counts a port's driving cell into every arc.
set driving_cell 1
if {[info exists ::env(SDC_DRIVING_CELL)]} {
  set driving_cell $::env(SDC_DRIVING_CELL)
}

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

set compute_period [expr {$mode eq "shift" ? 10000 : 938}]
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable
# scan_en is held low in functional mode. Shift mode leaves it free, so that
# its paths to every scan enable and clock gate test enable are timed for
# setup and hold at the 10 ns shift period, together with the chain hops.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {$driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# Spine inputs
# op_ comes from the side launch registers, norm_shift from the normalizer,
# cfg_ and rst_n from the sequencer and the reset synchronizer. To a far
# tile the wire crosses up to two tile widths (about 130 um of M6 and M7
# with repeaters). The engine keeps 400 ps of the 938 ps cycle for the
# launch register and that wire (the specification, Operand-path timing),
# which leaves the tile 510 ps after uncertainty for the fan-out of
# op_b_load and setup.
set spine_inputs [get_ports {op_* norm_shift* cfg_* rst_n}]
set_input_delay {*}$compute -max 400 $spine_inputs
set_input_delay {*}$compute -min 0   $spine_inputs

# Spine outputs
# norm_peak goes to the normalizer and result_ to the row gather, both
# registers in the spine, over the same wire. The engine keeps 400 ps for
# that wire and setup, which leaves the tile 510 ps from its own register.
set spine_outputs [get_ports {norm_peak* result_*}]
set_output_delay {*}$compute -max 400 $spine_outputs
set_output_delay {*}$compute -min 0   $spine_outputs

# Scan ports
# A chain hop from the neighbouring tile or the spine is budgeted at 60% of
# the period on each side, so that the two budgets leave a fifth of a cycle
# for the wire between the pins and each tile keeps 40% for its own path.
# scan_en enters the engine at 25% and reaches the tile's pin by 40%.
set chain_budget  [expr {0.60 * $compute_period}]
set enable_budget [expr {0.40 * $compute_period}]
set_input_delay  {*}$compute -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$compute -min 0              [get_ports scan_en]
set_input_delay  {*}$compute -max $chain_budget  [get_ports scan_in*]
set_input_delay  {*}$compute -min 0              [get_ports scan_in*]
set_output_delay {*}$compute -max $chain_budget  [get_ports scan_out*]
set_output_delay {*}$compute -min 0              [get_ports scan_out*]
