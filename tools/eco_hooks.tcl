# Routing ECO hooks

# List the faults that the check of the signal wiring finds by metal, each as kind, net, layer, x
# and y. A line of the check that is not read stops the run, as does a count that differs from the
# listed faults.
proc flow_wiring_faults {} {
  set count [with_output_to_variable text { check_wiring -verbose }]
  set faults {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} continue
    if {![regexp {^([A-Za-z][A-Za-z ]*?) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
      error "wiring: a line of the check was not read: $line"
    }
    lappend faults [list $kind $net $layer $x $y]
  }
  if {![string is integer -strict $count] || $count != [llength $faults]} {
    error "wiring: the check counted $count faults and listed [llength $faults]"
  }
  return $faults
}
