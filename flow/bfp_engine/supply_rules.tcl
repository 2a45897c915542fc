# ============================================================================
# supply_rules.tcl : supply connection rules, and every cell joined by them
# ============================================================================

# The rules are set with the grid (pdn.tcl) and kept in the database. A
# database rebuilt from DEF has none, and global_connect then joins
# nothing: sign-off's grid check found 127,506 supply pins on no net. The
# rules are set again where the database lacks them.
set block [ord::get_db_block]
if {[llength [$block getGlobalConnects]] == 0} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  utl::info FLW 991 "supply_rules: connection rules set again"
}
global_connect
set unjoined 0
foreach instance [$block getInsts] {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unjoined
    }
  }
}
if {$unjoined} {
  utl::error FLW 992 "supply_rules: $unjoined supply pins are on no net"
}
