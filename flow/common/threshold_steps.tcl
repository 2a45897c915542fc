# ============================================================================
# threshold_steps.tcl : setup repair by threshold voltage on a routed block
# ============================================================================

# Worst slack of each kind at each corner: setup in the functional view,
# hold in the flow's view
proc slack_line {label} {
  set_case_analysis 0 [get_ports scan_en]
  set fields {}
  foreach corner $::env(CORNERS) {
    lappend fields [format "setup %s %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  }
  lappend fields [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  unset_case_analysis [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    lappend fields [format "hold %s %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  lappend fields "slew [sta::max_slew_violation_count], cap [sta::max_capacitance_violation_count]"
  return "[format %-10s $label] [join $fields {, }]"
}

# Failing endpoints and their slack, worst first, or one pin's worst
# slack. An endpoint can stand in more than one path group, and each group
# is listed on its own: u_host_if/u_cmd_queue/head_word[26] D is the end of
# the hclk crossing's max delay group (+676 ps) and of the clk group
# (-20.4 ps at SS on the release run's fifth mend round), and the crossing
# came first. Read as the first line, the pin met setup, and the trade
# session stepped nothing on its path. Each pin therefore takes its worst
# slack over the groups.
proc report_ends {delay corner {pin ""} {slack_max 0}} {
  set target [expr {$pin eq "" ? [list -slack_max $slack_max -group_path_count 200] : [list -to [get_pins $pin]]}]
  set command [list report_checks -path_delay $delay -scenes $corner -endpoint_path_count 1 \
                 -format end {*}$target]
  with_output_to_variable listing $command
  set worst [dict create]
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+/\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> name slack]
        && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
      dict set worst $name $slack
    }
  }
  set ends {}
  foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
    lappend ends $name $slack
  }
  return $ends
}

# A path report as text. with_output_to_variable returned nothing for a
# full report and for one through given pins here, so the report goes
# through a file.
proc report_to_text {args} {
  set file $::env(RESULTS_DIR)/threshold_paths.rpt
  report_checks {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Worst slack of the paths through any of the pins (pin objects)
proc through_slack {delay corner pins} {
  set listing [report_to_text -path_delay $delay -scenes $corner -through $pins -format end]
  set worst ""
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> name slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# The worst setup path at SS to a pin or port object, as its slack and its
# text. Where the end is the end of paths of more than one group, the
# listing holds one path a group; the one with the least slack is kept (see
# report_ends).
proc worst_path {to} {
  set listing [report_to_text -path_delay max -scenes slow -to $to -format full]
  set worst_text  ""
  set worst_slack ""
  foreach block [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $listing] "\x01"] 1 end] {
    if {![regexp {(-?[\d.]+)\s+slack \(} $block -> slack]} {
      utl::error FLW 940 "threshold: no slack in the path report to [get_full_name $to]"
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_text  $block
    }
  }
  return [list $worst_slack $worst_text]
}

# The worst setup path to a pin at SS, as text
proc worst_path_text {pin} {
  return [lindex [worst_path [get_pins $pin]] 1]
}

# Cells of a path's text that have a faster threshold voltage of the same
# cell: combinational cells and buffers at R or L, in path order
proc threshold_cells {text} {
  set cells {}
  foreach line [split $text "\n"] {
    if {[regexp {[v^] (\S+)/\S+ \((\S+)_ASAP7_75t_(R|L)\)} $line -> name base flavour]
        && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $base] && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# The same cells of the worst setup path to a pin at SS
proc path_threshold_cells {pin} {
  return [threshold_cells [worst_path_text $pin]]
}

# Steps one cell from R to L to SL while the setup slack at the end (a
# pin or a port), read by the command prefix slack_of, is under margin and
# hold through the cell at FF keeps hold_margin. Same-footprint swaps leave
# every wire standing. Returns the number of steps.
proc step_cell_threshold {name end slack_of margin hold_margin} {
  set instance [get_cells $name]
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]] {
    if {[get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  set steps 0
  while 1 {
    set setup  [{*}$slack_of]
    set master [get_property $instance ref_name]
    if {$setup eq "" || $setup >= $margin || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      break
    }
    set faster [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]
    if {![llength [get_lib_cells -quiet */$faster]]} {
      break
    }
    replace_cell $instance $faster
    set hold [expr {[llength $loads] ? [through_slack min fast $loads] : ""}]
    if {$hold eq "" || $hold < $hold_margin} {
      replace_cell $instance $master
      utl::info FLW 938 "threshold: $name stays $master, setup at $end $setup ps, hold through $faster '$hold' ps"
      break
    }
    incr steps
    utl::info FLW 939 "threshold: $name from $master to $faster, setup at $end [format %.1f $setup] ps,\
      hold through it [format %.1f $hold] ps"
  }
  return $steps
}

# Worst setup slack of a pin at SS
proc pin_setup_slack {pin} {
  return [lindex [report_ends max slow $pin] 1]
}

# Setup on paths within the margin, by threshold voltage alone: each cell
# of the worst path to such an endpoint steps (step_cell_threshold). In
# flat timing of the fifth mend round (variant r29), u_sequencer's
# cfg_seed[0] reached u_tile_7's LFSR through BUFx16f and BUFx3 cells at R
# and L threshold voltage and missed setup by 11.7 ps. Returns the number
# of steps.
proc step_path_thresholds {margin hold_margin} {
  set_case_analysis 0 [get_ports scan_en]
  set steps 0
  foreach {pin slack} [report_ends max slow "" $margin] {
    foreach name [path_threshold_cells $pin] {
      incr steps [step_cell_threshold $name $pin [list pin_setup_slack $pin] $margin $hold_margin]
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $steps
}
