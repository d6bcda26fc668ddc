# Checks a routed database for degenerate wire ends (eco/wire_stubs.tcl), which the GDS writer's DEF
# reader joins away, and checks that the ECO's wire rewriting is exact: every wire written again
# unchanged must give the same DEF. Fails on any stub, on any difference and on any error.

proc fail {message} {
  puts "wire_stubs_check: FAIL $message"
  exit 1
}

if {![info exists ::env(ODB_IN)] || ![file exists $::env(ODB_IN)]} {
  fail "no database (ODB_IN)"
}
if {![info exists ::env(WORK)]} {
  fail "no work folder (WORK)"
}
source [file join [file dirname [info script]] .. eco wire_stubs.tcl]
read_db $::env(ODB_IN)
set block [ord::get_db_block]

# stubs
set stubs 0
set nets 0
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wires
  if {[catch {wire_stubs::find [wire_stubs::decode $wire]} found]} {
    fail "cannot read the wire of [$net getName]: $found"
  }
  if {[llength $found] > 0} {
    incr stubs [llength $found]
    incr nets
    puts "wire_stubs_check: stub on [$net getName]"
  }
}
if {$wires == 0} {
  fail "no routed nets in $::env(ODB_IN)"
}
puts "wire_stubs_check: $stubs degenerate wire ends on $nets of $wires routed nets"

# every wire written again, unchanged
file mkdir $::env(WORK)
set before $::env(WORK)/before.def
set after $::env(WORK)/after.def
write_def $before
if {[catch {wire_stubs::clean $block copy} message]} {
  fail "cannot write the wires again: $message"
}
write_def $after
set channel [open $before]
set text_before [read $channel]
close $channel
set channel [open $after]
set text_after [read $channel]
close $channel
file delete $before $after
if {$text_before ne $text_after} {
  fail "writing the wires again changed the DEF"
}
puts "wire_stubs_check: every wire written again gives the same DEF ([string length $text_before] bytes)"
if {$stubs > 0} {
  fail "$stubs degenerate wire ends"
}
puts "wire_stubs_check: PASS"
