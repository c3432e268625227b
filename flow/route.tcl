# Routing

source flow/platform.tcl
source flow/rules.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $results/5_cts.odb
read_sdc [flow_sdc func]

# Keep signals on M1 to M7 and the clock trunks on M5 and M6
set_routing_layers -signal M1-M7
set trunks [rules_clock_layers]

# Check that the reserved M6 and M7 tracks are still obstructed
rules_reserve_tracks

# Keep the padding for the legalizations below, and the clock gates and
# flops in LVT with the rest of the clock network
rules_padding
set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Read the fast corner and time both modes at both corners
source flow/scenes.tcl
read_scenes
flow_set_extraction_rules $rcx_rules_file
flow_step route_start

proc report_scenes {label file_name} {
  set file [open $file_name a]
  puts $file "== $label"
  foreach scene $::scenes {
    lassign [scene_slack $scene max] setup_worst setup_tns setup_count
    lassign [scene_slack $scene min] hold_worst hold_tns hold_count
    set line [format "%-10s setup WNS %8.1f TNS %9.1f (%d ends)  hold WNS %7.1f TNS %8.1f (%d ends)" \
      $scene $setup_worst $setup_tns $setup_count $hold_worst $hold_tns $hold_count]
    puts $file $line
    puts "route: $line"
  }
  close $file
}

set route_report $reports/6_route.rpt
file delete $route_report $reports/6_route_paths.rpt

# Route globally; an overflow stops the stage here
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route" $route_report

# Count the scenes and sides whose worst slack misses
proc timing_misses {} {
  set misses 0
  foreach scene $::scenes {
    foreach side {max min} {
      if {[lindex [scene_slack $scene $side] 0] < 0} {
        incr misses
      }
    }
  }
  return $misses
}

# Repair setup and hold inside a session of incremental global routing
set setup_margin [flow_setting route_setup_margin 10]
set hold_margin [flow_setting route_hold_margin 10]
proc repair_routes {congestion_report} {
  global_route -start_incremental
  flow_step route_repair
  repair_timing -setup -setup_margin $::setup_margin {*}[flow_setting setup_repair_options {}]
  flow_repair_hold_missed $::hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}

# Repair what the global routes break
if {[timing_misses]} {
  repair_routes $reports/6_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_scenes "global route, repaired" $route_report
}

# Check antennas. The ASAP7 technology LEF has no antenna rules, so this
# finds nothing by construction.
check_antennas -report_file $reports/6_route_antennas.rpt

# Route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Find a trunk's wire off M5 and M6 that lies farther than a micron from
# every instance and port on its net, which the rule allows for pin access
proc off_layer_shapes {net} {
  set reach 1000
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  flow_foreach_wire_shape shape $wire {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in {M5 M6}} continue
    set near 0
    foreach box $boxes {
      if {[$shape xMin] >= [$box xMin] - $reach && [$shape yMin] >= [$box yMin] - $reach
          && [$shape xMax] <= [$box xMax] + $reach && [$shape yMax] <= [$box yMax] + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# Find the other nets with M4 to M6 wire within a margin of some boxes
proc nets_near {boxes skip} {
  set margin 1500
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || $net in $skip || [$net getWire] eq "NULL"} continue
    set bounds [[$net getWire] getBBox]
    set close 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bounds xMax] >= $x0 - $margin && [$bounds xMin] <= $x1 + $margin
          && [$bounds yMax] >= $y0 - $margin && [$bounds yMin] <= $y1 + $margin} {
        set close 1
        break
      }
    }
    if {!$close} continue
    set close 0
    flow_foreach_wire_shape shape [$net getWire] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M4 M5 M6}} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin
            && [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
          set close 1
          break
        }
      }
      if {$close} break
    }
    if {$close} {
      lappend found $net
    }
  }
  return $found
}

# Route again any trunk that the router still jogged on M4, with the wires
# around each jog, trunks first
proc reroute_jogged_trunks {} {
  for {set round 1} {1} {incr round} {
    set jogged {}
    set jogs {}
    foreach net $::trunks {
      set found [off_layer_shapes $net]
      if {[llength $found]} {
        lappend jogged $net
        set jogs [concat $jogs $found]
      }
    }
    puts "route: [llength $jogged] trunk nets with wire off M5 and M6 after [expr {$round - 1}] rounds"
    if {![llength $jogged] || $round > 3} break
    set neighbours [nets_near $jogs $jogged]
    foreach net [concat $jogged $neighbours] {
      odb::dbWire_destroy [$net getWire]
    }
    flow_route_nets_first $round [lmap net $jogged {$net getName}]
  }
  return [list [llength $jogged] [expr {$round - 1}]]
}

# Check the routing, then save it before extraction, which drops the
# router's patches
proc save_routes {label} {
  lassign [reroute_jogged_trunks] jogged rounds
  drt::check_drc -output_file $::reports/6_route_check_drc.rpt
  set file [open $::reports/6_route_check_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  set file [open $::route_report a]
  puts $file "$label: $violations violations by check_drc, $jogged trunk nets with wire off M5 and M6\
    after $rounds rounds of routing them again"
  close $file
  write_db $::results/6_route.odb
  write_def $::results/6_route.def
}

save_routes "detailed route"

# Time on extracted parasitics
flow_extract_for_timing $rcx_rules_file
report_scenes "detailed route, extracted" $route_report

# Repair what extraction shows as an ECO: buffers and sizes in incremental
# global routing, then the touched nets routed again in detail
if {[timing_misses]} {
  repair_routes $reports/6_route_congestion_eco.rpt
  detailed_route -verbose 1
  save_routes "ECO route"
  flow_extract_for_timing $rcx_rules_file
  report_scenes "ECO route, extracted" $route_report
}

foreach scene {func_slow func_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/6_route_paths.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $reports/6_route_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_route_paths.rpt
