# ============================================================================
# eco_access.tcl : nets of pins without an access point lose their wires
# ============================================================================

# A route session of the ECO stage (eco.tcl) that stops with DRT-1231 names
# a pin for which the detailed router found no access point. The pin's net
# kept its wires through the session before, so the router only met it
# while it rerouted around a changed net. This session reads the failed
# route's log (ACCESS_LOG), takes the wires off each named pin's net in the
# route's input database (ACCESS_ODB) and writes that database again, so
# that the next route takes the net up from its guides with fresh access.
# The mend session's global route has given every net its guides.
source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ACCESS_ODB)
set block [ord::get_db_block]

set stream [open $::env(ACCESS_LOG)]
set pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
    lappend pins $pin
  }
}
close $stream
if {![llength $pins]} {
  utl::error FLW 990 "eco_access: no DRT-1231 pin in $::env(ACCESS_LOG)"
}

set unrouted {}
foreach pin [lsort -unique $pins] {
  set last [string last / $pin]
  set instance [$block findInst [string range $pin 0 [expr {$last - 1}]]]
  if {$last < 0 || $instance eq "NULL"} {
    utl::error FLW 991 "eco_access: no instance for pin $pin"
  }
  set iterm [$instance findITerm [string range $pin [expr {$last + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 992 "eco_access: no net on pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend unrouted [$net getName]
  }
  utl::info FLW 993 "eco_access: $pin on net [$net getName]"
}
if {![llength $unrouted]} {
  utl::error FLW 994 "eco_access: the nets of [join $pins { }] have no wires to take off"
}

write_db $::env(ACCESS_ODB)
set report [open $::env(ECO_REPORT) a]
puts $report "eco_access.tcl on [file tail $::env(ACCESS_ODB)], [exec date -u +%Y-%m-%dT%H:%MZ]"
puts $report "access     nets of pins without an access point, wires taken off: [llength $unrouted], [join $unrouted { }]"
close $report
