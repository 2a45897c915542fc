# ============================================================================
# bfp_engine.sdc : engine constraints, functional and shift modes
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
  error "bfp_engine.sdc: unknown mode $mode"
}

# Timing views are written with SDC_DRIVING_CELL=0, because
# write_timing_model counts a port's driving cell into every arc.
set driving_cell 1
if {[info exists ::env(SDC_DRIVING_CELL)]} {
  set driving_cell $::env(SDC_DRIVING_CELL)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Compute clock
set compute_period [expr {$mode eq "shift" ? 10000 : 938}]
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Fabric clock
set fabric_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% on their arcs
# and on their setup checks (address setup 50 to 55 ps). Hold checks keep the
# library's 50 ps, which an early derate would lower.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x32]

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

# Transition limit
# The tile's timing view gives its inputs no transition limit, and its setup
# arcs are single values that assume a sharp edge at the pin. In engine-route-3
# an operand-bus net from one BUFx5 to four tiles reached the far tile's first
# cell with 1.27 ns of transition, and flat timing missed setup there by
# 233.9 ps where the view showed slack.
# The library's own limit then holds on every pin, the tiles' included.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival hclk]

# Load and store streams
set stream_inputs  [get_ports {ld_valid ld_data* ld_exponent* st_ready}]
set stream_outputs [get_ports {ld_ready st_valid st_data* st_exponent* st_last}]
set_input_delay  {*}$compute -max 375 $stream_inputs
set_input_delay  {*}$compute -min 0   $stream_inputs
set_output_delay {*}$compute -max 375 $stream_outputs
set_output_delay {*}$compute -min 0   $stream_outputs

# AHB-Lite slave and interrupt
# hresetn is the fabric domain's synchronous reset and has the AHB budget.
set bus_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay  {*}$fabric -max 1250 $bus_inputs
set_input_delay  {*}$fabric -min 0    $bus_inputs
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0    $bus_outputs

# Scan ports
# Chains 0 to 6 are compute-clock flops and chain 7 fabric-clock flops. A
# chain port has half its clock's period outside, and the first tile's
# scan_in pin is budgeted at 60%, which leaves a tenth for the wire to it.
# scan_en arrives at a quarter of the period and reaches the tiles' pins by
# 40%, their budget.
# The plan times the scan ports in scan shift. Outside it the chains do not
# shift and the outside does not read scan_out, so the compute chains'
# outputs leave only a quarter of the period outside there. The tile
# chains' outputs leave the far tiles, and their path from the tile's clock
# pin alone (its own tree, the last flop and the tile's output wire) takes
# half the compute period at the slow corner.
set compute_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set compute_chain_budget  [expr {0.50 * $compute_period}]
set compute_chain_output  [expr {$mode eq "shift" ? $compute_chain_budget : 0.25 * $compute_period}]
set fabric_chain_budget   [expr {0.50 * $fabric_period}]
set_input_delay  {*}$compute -max $compute_chain_budget $compute_chain_inputs
set_input_delay  {*}$compute -min 0                     $compute_chain_inputs
set_output_delay {*}$compute -max $compute_chain_output $compute_chain_outputs
set_output_delay {*}$compute -min 0                     $compute_chain_outputs
set_input_delay  {*}$fabric  -max $fabric_chain_budget  [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric  -min 0                     [get_ports {scan_in[7]}]
set_output_delay {*}$fabric  -max $fabric_chain_budget  [get_ports {scan_out[7]}]
set_output_delay {*}$fabric  -min 0                     [get_ports {scan_out[7]}]

# In the flow's view scan_en arrives at both clocks' edges, which gives its
# paths hold checks. Its setup bound is the exception below, counted from
# the port.
if {$mode eq "flow"} {
  set_input_delay {*}$compute 0 [get_ports scan_en]
  set_input_delay {*}$fabric  0 -add_delay [get_ports scan_en]
} else {
  set_input_delay {*}$compute -max [expr {0.25 * $compute_period}] [get_ports scan_en]
  set_input_delay {*}$compute -min 0 [get_ports scan_en]
  set_input_delay {*}$fabric  -max [expr {0.25 * $fabric_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric  -min 0 -add_delay [get_ports scan_en]
}

# scan_en's budget counts from each clock's own mean flip-flop arrival, to
# which the SoC balances its test clock in shift. The compute tree is much
# deeper than the fabric tree, so a path into one domain is timed from that
# domain's clock alone, and from the other clock it keeps only the bound of
# what shift leaves it (three quarters of the 10 ns period).
if {$mode ne "func"} {
  set_max_delay -ignore_clock_latency 7500 -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}
# No hold check of scan_en into the compute domain from the fabric clock.
if {$mode ne "func"} {
  set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}
# The same bound into the fabric domain from the compute clock.
if {$mode ne "func"} {
  set_max_delay -ignore_clock_latency 7500 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
}
# No hold check of scan_en into the fabric domain from the compute clock.
if {$mode ne "func"} {
  set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
}

# Compute reset
# rst_n is counted from the compute clock's edge. Its only bound is the
# exception below.
set_input_delay {*}$compute -max 0 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Asynchronous input and clock crossings
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so it is bounded by one compute period and has no hold check.
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_n]
# Hold of the asynchronous rst_n is not defined, for the reason above.
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every signal between them enters the data
# pin of a bfp_sync's first stage (Gray queue pointers, Gray status counts,
# busy, reset observation and the clear handshake), or is a command queue
# storage word that the compute side reads only two of its cycles after the
# synchronized write pointer shows it. Each path keeps a bound of one
# compute period, so that the skew between the bits of a pointer stays
# well inside one cycle of the slower receiver.
# The exceptions end on the first stages' D pins only. Their scan inputs
# are hops from a flop of the same clock in shift mode and keep their
# setup and hold checks.
set synchronizer_data [get_pins -of_objects [get_cells -hierarchical *sync_stage1*] -filter "lib_pin_name == D"]
set queue_storage     [get_cells -hierarchical *stored_word*]
set queue_head_data   [get_pins -of_objects [get_cells -hierarchical *head_word*] -filter "lib_pin_name == D"]

# Fabric to compute: queue write pointer, fabric reset, clear request.
set_max_delay -ignore_clock_latency 938 -from [get_clocks hclk] -to $synchronizer_data
# No hold check into a synchronizer from the other clock.
set_false_path -hold -from [get_clocks hclk] -to $synchronizer_data

# Compute to fabric: queue read pointer, status counts, busy, compute reset, clear acknowledge.
set_max_delay -ignore_clock_latency 938 -from [get_clocks clk] -to $synchronizer_data
# No hold check into a synchronizer from the other clock.
set_false_path -hold -from [get_clocks clk] -to $synchronizer_data

# Scan enable in the flow's view
# With both clocks at their functional periods, which have no common
# multiple, the input delays above would time scan_en's setup into one
# domain against the other clock's edges. Here its setup is bounded from
# the port instead by what scan shift leaves it (three quarters of the
# 10 ns period, after its input budget of a quarter). Its hold checks stay,
# against its own domain's clock as in shift mode. The enable's tree across the
# die takes some 1.2 ns, so one compute period would spend repair on a path
# that no mode times at that period.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency 7500 -from [get_ports scan_en]
}

# Queue storage words to the compute side's head register.
set_max_delay -ignore_clock_latency 938 -from $queue_storage -to $queue_head_data
# The words are steady for two compute cycles before they are read, so hold does not apply.
set_false_path -hold -from $queue_storage -to $queue_head_data
