# V0 access repair

# Route again the nets whose pin access buries a cell's V0 in M1. Each
# position is a V0 box in um and the instance that holds it (x0 y0 x1 y1
# instance, then anything). Every V0 is covered by an M1 obstruction while
# the router runs, so that no via enclosure or patch lands on it again, and
# the obstructions are taken off afterwards.
proc via0_repair {positions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m1 [[[ord::get_db] getTech] findLayer M1]

  # Find each V0 and the nets whose M1 or VIA12 reaches it
  set boxes {}
  set nets {}
  foreach position $positions {
    if {[llength $position] < 5} continue
    lassign $position x0 y0 x1 y1 inst_name
    set x0 [expr {int(floor($x0 * $dbu))}]
    set y0 [expr {int(floor($y0 * $dbu))}]
    set x1 [expr {int(ceil($x1 * $dbu))}]
    set y1 [expr {int(ceil($y1 * $dbu))}]
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set bounds [$inst getBBox]
    }
    if {$inst eq "NULL" || $x0 < [$bounds xMin] || $y0 < [$bounds yMin] || $x1 > [$bounds xMax] || $y1 > [$bounds yMax]} {
      puts "via0: $inst_name no longer covers the V0 at [lrange $position 0 1], skipped"
      continue
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || $net in $nets} continue
      flow_foreach_wire_shape shape [$net getWire] {
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] eq "M1"} {
          lappend nets $net
          puts "via0: [$net getName] reaches the V0 of $inst_name at [lrange $position 0 1]"
          break
        }
      }
    }
  }
  if {![llength $nets]} {
    puts "via0: no net to route again at [llength $boxes] of [llength $positions] V0s"
    return {}
  }

  # Obstruct M1 over each V0 and route the nets again
  set obstructions {}
  foreach box $boxes {
    lappend obstructions [odb::dbObstruction_create $block $m1 {*}$box]
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -verbose 1

  # Route again what this left open, with the V0s still covered (the ECO stage's check)
  route_wiring_faults "the V0 repair"

  # Take the temporary obstructions off again
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set names [lmap net $nets {$net getName}]
  puts "via0: routed [llength $names] nets again: $names"
  return $names
}

# Find the V0s that the routed layout buries in M1, as via0_repair takes them
# The check reads the cells' own layouts, so the layout is written and merged into a GDS first, under
# the given name in the results folder, and both files are taken off again.
proc via0_find {results name platform_dir} {
  write_def $results/$name.def
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  exec klayout -zz -rd def=$results/$name.def -rd gds=$results/$name.gds \
    -rd platform_dir=$platform_dir -r scripts/def2gds.py >@ stdout 2>@ stderr
  set positions_file $results/${name}_via0.txt
  file delete $positions_file
  set status 0
  if {[catch {exec $python scripts/via0_check.py $results/$name.gds --positions $positions_file >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "via0: the V0 check did not run: $message"
    }
    set status [lindex $code 2]
  }
  if {$status > 1 || ![file exists $positions_file]} {
    error "via0: the V0 check failed to run, status $status"
  }
  set file [open $positions_file]
  set positions [split [string trim [read $file]] "\n"]
  close $file
  file delete $results/$name.gds $results/$name.def
  return $positions
}
