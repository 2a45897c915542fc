# ============================================================================
# flat_timing.tcl : engine and tiles timed flat, one corner and mode
# ============================================================================

# scripts/flat_timing.py runs this file in OpenSTA once for each corner and
# mode, and passes every input in FLAT_* environment variables.
set top       $::env(FLAT_TOP)
set block     $::env(FLAT_BLOCK)
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set report    $::env(FLAT_REPORT)
set findings  {}

proc finding {text} {
  lappend ::findings $text
  puts "flat_timing: FINDING $text"
}

proc result {name value} {
  puts [format "flat_timing: RESULT %-14s %s" $name $value]
}

set started [clock seconds]
proc step {name} {
  puts [format "flat_timing: %4d s  %s" [expr {[clock seconds] - $::started}] $name]
}

proc stop {} {
  result findings [llength $::findings]
  exit [expr {[llength $::findings] > 0}]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's cells give timing groups from output ports (STA-1212), which
# the reader skips. They are known and harmless.
suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
step "linked"

# Unlinked instances
# The link makes a black box of every instance whose module or cell is
# missing, so that all of them can be listed before the run stops.
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    if {[incr unlinked] <= 20} {
      finding "unlinked instance [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
result leaf_cells [llength [sta::network_leaf_instances]]
if {$unlinked > 0} {
  finding "$unlinked instances are linked to no cell or module"
  stop
}

# Tile instances
# Every instance of the block must be a module of the block's netlist, not a
# Liberty cell, and each must be named to get its parasitics.
set named [dict create]
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  dict set named $instance ""
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
  dict set named $instance $spef
}
set found [get_cells -quiet -filter "ref_name == $block" *]
foreach cell $found {
  set name [get_full_name $cell]
  if {![get_property $cell is_hierarchical]} {
    finding "$name is a leaf cell of $block, not its netlist"
  }
  if {![dict exists $named $name]} {
    finding "$name is an instance of $block with no parasitics named for it"
  }
}
dict for {name spef} $named {
  if {[get_cells -quiet $name] eq ""} {
    finding "$name is named for parasitics and is not in $top"
  }
}
result block_instances [llength $found]
if {[llength $found] == 0} {
  finding "$top holds no instance of $block"
}
if {[llength $::findings] > 0} {
  stop
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top is read first. A block's SPEF then adds each port net's wiring
# inside the block to the network of the top's net, and is read once
# only, because a second read would add every one of its nets again.
proc read_parasitics {file {path ""}} {
  set arguments {}
  if {$path ne ""} {
    set arguments [list -path $path]
  }
  if {![read_spef {*}$arguments $file]} {
    finding "read_spef failed on $file[expr {$path eq "" ? "" : " for $path"}]"
  }
}

set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  dict for {name spef} $named {
    read_parasitics $spef $name
  }
}
step "parasitics read"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The timer reduces each network once it has timed its driver, and the
# report then counts it as missing, so this comes before any timing. A
# driver without parasitics counts where its net reaches some load. Unused
# ports and the macros' unread outputs drive nothing and are left out.
proc has_load {pin} {
  set connected [$pin connected_pin_iterator]
  set load 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set load 1
      break
    }
  }
  $connected finish
  return $load
}

if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]

  # Drivers are indented by one space, and the loads that a partly
  # annotated driver leaves out by two.
  set missing [dict create]
  foreach line [split $listing "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![has_load $pin]} {
      continue
    }
    set part [expr {[regexp {^([^/]+)/} $name -> head] && [dict exists $named $head] ? $head : $top}]
    dict lappend missing $part $name
  }
  set unannotated 0
  dict for {part names} $missing {
    incr unannotated [llength $names]
    finding "$part: [llength $names] loaded drivers without parasitics, first [lindex $names 0]"
  }
  result unannotated $unannotated
}
step "annotation checked"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a query in the SDC finds nothing, and the
# constraint is then lost. Here that is a finding.
rename ::sta::sta_warn ::sta::stock_sta_warn
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    finding "sdc: STA-$id $message"
  }
  ::sta::stock_sta_warn $id $message
}

# The parasitics are read once, before the SDC, so a port load or driver
# that the SDC sets after its first arrival query (the port budgets' mean
# clock arrival) would be left out of the nets' reduced models.
set arrival_asked 0
rename ::sta::worst_slack_cmd ::sta::stock_worst_slack_cmd
proc ::sta::worst_slack_cmd {args} {
  set ::arrival_asked 1
  ::sta::stock_worst_slack_cmd {*}$args
}
foreach command {set_load set_driving_cell set_input_transition} {
  rename ::$command ::stock_$command
  proc ::$command {args} [format {
    if {$::arrival_asked} {
      finding "sdc: %1$s after the first arrival query is not timed here"
    }
    ::stock_%1$s {*}$args
  } $command]
}

set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
# A development run on placed netlists, which have no clock tree yet, may
# keep the clocks ideal.
set ideal [expr {$::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
source $::env(FLAT_SDC)
step "constraints read"
rename ::sta::sta_warn {}
rename ::sta::stock_sta_warn ::sta::sta_warn
foreach command {set_load set_driving_cell set_input_transition} {
  rename ::$command {}
  rename ::stock_$command ::$command
}
rename ::sta::worst_slack_cmd {}
rename ::sta::stock_worst_slack_cmd ::sta::worst_slack_cmd

foreach clock [all_clocks] {
  if {![$clock is_virtual] && !$ideal} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

# Registers without a clock, loops, generated clocks and clocks that meet
# on one pin are findings, as are unconstrained endpoints other than those
# allowed in FLAT_ALLOWED_UNCONSTRAINED.
set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
if {!$setup_clean} {
  finding "check_setup reports the findings above"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set allowed $::env(FLAT_ALLOWED_UNCONSTRAINED)
set unconstrained 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  if {[lsearch -exact $allowed $name] >= 0} {
    puts "flat_timing: $name is unconstrained, as allowed"
    continue
  }
  if {[incr unconstrained] <= 20} {
    puts "flat_timing: unconstrained endpoint $name"
  }
}
if {$unconstrained > 0} {
  finding "$unconstrained unconstrained endpoints"
}
step "endpoints checked"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]

result setup_wns     [format %.1f $setup_wns]
result setup_tns     [format %.1f $setup_tns]
result setup_failing $setup_failing
result hold_wns      [format %.1f $hold_wns]
result hold_tns      [format %.1f $hold_tns]
result hold_failing  $hold_failing
result endpoints     [sta::endpoint_count]
result unconstrained $unconstrained

if {$setup_wns < 0} {
  finding [format "setup slack %.1f ps at %d endpoints" $setup_wns $setup_failing]
}
if {$hold_wns < 0} {
  finding [format "hold slack %.1f ps at %d endpoints" $hold_wns $hold_failing]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Flat timing of $top, mode $mode, corner $corner"
puts $channel "parasitics    [expr {$parasitics ? "read" : "none (development run)"}]"
puts $channel "clocks        [expr {$ideal ? "ideal (development run)" : "propagated"}]"
puts $channel [format "setup WNS     %.1f ps, TNS %.1f ps, %d endpoints failing" $setup_wns $setup_tns $setup_failing]
puts $channel [format "hold WNS      %.1f ps, TNS %.1f ps, %d endpoints failing" $hold_wns $hold_tns $hold_failing]
puts $channel "endpoints     [sta::endpoint_count], $unconstrained unconstrained"
foreach text $::findings {
  puts $channel "finding       $text"
}
puts $channel ""
close $channel

set fields {slew capacitance fanout input_pin}
set paths $::env(FLAT_PATHS)

# Worst paths in each group
report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded -fields $fields -digits 1 >> $report

# Worst paths across the tile boundary
set boundary [get_pins -quiet -of_objects $found]
report_checks -path_delay max -through $boundary -group_path_count $paths -sort_by_slack -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -through $boundary -group_path_count $paths -sort_by_slack -format full_clock_expanded -fields $fields -digits 1 >> $report

step "paths reported"
stop
