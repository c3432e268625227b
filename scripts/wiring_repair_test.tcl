# Wiring repair test

source flow/platform.tcl
source flow/rules.tcl
source flow/wiring.tcl
set_thread_count $::env(THREADS)

if {[catch {read_db $::env(WIRING_LAYOUT)} message]} {
  puts "wiring_repair_test: FAIL (the test could not run: $message)"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the routing stage's layers, padding and clock cells
set_routing_layers -signal M1-M7
set trunks [rules_clock_layers]
rules_reserve_tracks
rules_padding

# Check the layout as it stands
set faults [flow_wiring_faults]
if {[llength $faults]} {
  puts "wiring_repair_test: FAIL (the layout has wiring faults before the test: $faults)"
  exit 1
}

# Pick a routed net of two logic pins
set cut ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getBTermCount] > 0} continue
  if {[llength [$net getITerms]] == 2} {
    set cut $net
    break
  }
}

# Take its wire off, which the check must find and the repair route again
odb::dbWire_destroy [$cut getWire]
set faults [flow_wiring_faults]
puts "wiring_repair_test: wire of [$cut getName] taken off, the check finds: $faults"
if {[lsort -unique [lmap fault $faults {lindex $fault 1}]] ne [list [$cut getName]]} {
  puts "wiring_repair_test: FAIL (the check did not find [$cut getName] alone open)"
  exit 1
}
route_wiring_faults "a cut wire"
set faults [flow_wiring_faults]
if {[llength $faults] || [$cut getWire] eq "NULL"} {
  puts "wiring_repair_test: FAIL ([$cut getName] was not routed again: $faults)"
  exit 1
}
puts "wiring_repair_test: PASS, [$cut getName] found open and routed again"
