# ============================================================================
# constraint_reports.tcl : paths that the constraint mends touch
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A database with a clock tree is timed with propagated clocks, and the
# budgets then count from the tree's mean arrival. A placed one has ideal
# clocks.
set placed [string match 3_* [file tail $::env(REPORT_ODB)]]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {!$placed} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set file $::env(REPORT_FILE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set stream [open $file w]
puts $stream "database     [file tail $::env(REPORT_ODB)]"
puts $stream "constraints  $::env(REPORT_SDC), mode $mode"
close $stream

proc heading {file title} {
  set stream [open $file a]
  puts $stream "\n==== $title\n"
  close $stream
}

proc note {file text} {
  set stream [open $file a]
  puts $stream $text
  close $stream
}

# Synchronizer first stages
set stages [get_cells -quiet -hierarchical *sync_stage1*]
heading $file "Synchronizer first stages: [llength $stages]"
if {[llength $stages] > 0} {
  foreach pin_name {SI D} {
    set pins [get_pins -of_objects $stages -filter "lib_pin_name == $pin_name"]
    heading $file "Hold at FF into the first stages' $pin_name pins ([llength $pins] pins)"
    report_checks -to $pins -path_delay min -corner fast -group_path_count [llength $pins] \
      -endpoint_path_count 1 -format end -digits 1 >> $file
    report_checks -to $pins -path_delay min -corner fast -format full -digits 1 >> $file
    heading $file "Setup at SS into the first stages' $pin_name pins"
    report_checks -to $pins -path_delay max -corner slow -format full -digits 1 >> $file
  }
}

# SRAM inputs
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
heading $file "SRAM macros: [llength $memories]"
if {[llength $memories] > 0} {
  set inputs [get_pins -of_objects $memories -filter "direction == input"]
  heading $file "Setup at SS into SRAM inputs ([llength $inputs] pins)"
  report_checks -to $inputs -path_delay max -corner slow -format full -digits 1 >> $file
  report_checks -to $inputs -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $file
  heading $file "Hold at FF into SRAM inputs"
  report_checks -to $inputs -path_delay min -corner fast -format full -digits 1 >> $file
}

# Scan enable
heading $file "Setup at SS from scan_en"
report_checks -from [get_ports scan_en] -path_delay max -corner slow -format full -digits 1 >> $file
report_checks -from [get_ports scan_en] -path_delay max -corner slow -group_path_count 5 -format end -digits 1 >> $file
heading $file "Hold at FF from scan_en"
report_checks -from [get_ports scan_en] -path_delay min -corner fast -format full -digits 1 >> $file
report_checks -from [get_ports scan_en] -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $file

# Tile spine ports
set spine_inputs  [get_ports -quiet {op_* norm_shift* cfg_*}]
set spine_outputs [get_ports -quiet {norm_peak* result_*}]
if {[llength $spine_inputs] > 0} {
  heading $file "Setup at SS from the spine inputs"
  report_checks -from $spine_inputs -path_delay max -corner slow -format full -digits 1 >> $file
  heading $file "Setup at SS to the spine outputs"
  report_checks -to $spine_outputs -path_delay max -corner slow -format full -digits 1 >> $file
}

# Totals
heading $file "Worst slack over both corners"
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
