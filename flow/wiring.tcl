# Wiring repair after a route

# Load the check of the wiring
if {![info exists ::env(ECO_HOOKS)] || ![file isfile $::env(ECO_HOOKS)]} {
  error "wiring: no hooks file for the wiring check, ECO_HOOKS is not set or names no file"
}
source $::env(ECO_HOOKS)

# Route again each net that the wiring check finds open or broken after a route
# An incremental route can leave a net with no wire to one of its pins, which
# extraction then refuses. Where the net alone does not route, the signal nets of
# the cells within 1 um of the fault, then 2.5 um, give up their wires too, since
# their wires may hold the only way into the pin. A net that stays open or broken
# after three rounds stops the stage with its name, ahead of extraction.
proc nets_near {x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($x - $reach) * $dbu)}]
  set y0 [expr {round(($y - $reach) * $dbu)}]
  set x1 [expr {round(($x + $reach) * $dbu)}]
  set y1 [expr {round(($y + $reach) * $dbu)}]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[info exists ::trunks] && $net in $::trunks} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      lappend names [$net getName]
    }
  }
  return $names
}

# Count the router's spacing and short faults of the layout as it stands
proc wiring_drc_count {} {
  close [file tempfile file_name wiring_drc.rpt]
  drt::check_drc -output_file $file_name
  set file [open $file_name]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  file delete $file_name
  return $count
}

# Leave the loops on tie nets
# A tie net that holds several inputs of one cell low is closed into a ring through those pins on M1.
# The ring carries no signal and opens nothing, so it is reported and kept.
proc tie_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc wiring_faults {step} {
  set faults {}
  set loops {}
  foreach fault [flow_wiring_faults] {
    lassign $fault kind name
    if {$kind eq "Loop" && [tie_net $name]} {
      lappend loops $name
    } else {
      lappend faults $fault
    }
  }
  if {[llength $loops]} {
    puts "eco: [llength $loops] loops on [llength [lsort -unique $loops]] tie nets after $step, left as they are"
  }
  return $faults
}

proc route_wiring_faults {step} {
  foreach round {1 2 3} reach {0 1.0 2.5} {
    set faults [wiring_faults $step]
    if {![llength $faults]} {
      return
    }
    set names [lmap fault $faults {lindex $fault 1}]
    if {$reach > 0} {
      foreach fault $faults {
        lassign $fault kind name layer x y
        lappend names {*}[nets_near $x $y $reach]
      }
    }
    set names [lsort -unique $names]
    puts "eco: wiring faults on [llength [lsort -unique [lmap fault $faults {lindex $fault 1}]]] nets after $step,\
      round $round routes [llength $names] nets again: [join $names]"
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: the wiring check names $name, which is no net of the layout"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -or_seed [expr {100 + $round}] -verbose 1

    # Route again while that route left spacing faults of its own
    for {set pass 1} {$pass <= 2 && [wiring_drc_count] > 0} {incr pass} {
      puts "eco: spacing faults after $step, round $round, routed again in pass $pass"
      detailed_route -or_seed [expr {110 + 10 * $round + $pass}] -verbose 1
    }
  }
  set faults [wiring_faults $step]
  if {[llength $faults]} {
    error "eco: nets still open or broken after $step: [join [lsort -unique [lmap fault $faults {lindex $fault 1}]]]"
  }
}
