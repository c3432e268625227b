# Routing ECO

source flow/platform.tcl
source flow/rules.tcl
source flow/aggressors.tcl
source flow/via0.tcl

source flow/wiring.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $results/6_route.odb
read_sdc [flow_sdc func]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the routing stage's layers, padding and clock cells
set_routing_layers -signal M1-M7
set trunks [rules_clock_layers]
rules_reserve_tracks
rules_padding
set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Time both modes at both corners
source flow/scenes.tcl
read_scenes
flow_set_extraction_rules $rcx_rules_file

proc timing_figures {} {
  set figures {}
  foreach scene $::scenes {
    foreach side {max min} {
      dict set figures $scene $side [scene_slack $scene $side]
    }
  }
  return $figures
}

# Signal cells by name, fillers, taps and macros aside
proc logic_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $::tap_master} continue
    lappend names [$inst getName]
  }
  return $names
}

# Find a trunk's wire and vias off M5 and M6 beyond pin access, which the
# rules allow within a micron of an instance or a port of the net
proc trunk_jogs {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set reach $::dbu
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set found {}
  flow_foreach_wire_shape shape $wire {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"M5" in $layers || "M6" in $layers} continue
    set access 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
        set access 1
        break
      }
    }
    if {!$access} {
      lappend found [list [lindex $layers end] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

proc jogged_trunks {} {
  set jogged {}
  foreach net $::trunks {
    set jogs [trunk_jogs $net]
    if {[llength $jogs]} {
      dict set jogged $net $jogs
    }
  }
  return $jogged
}

# Count the violations that check_drc writes to a report
proc drc_count {file_name} {
  drt::check_drc -output_file $file_name
  set file [open $file_name]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

set eco_report $reports/6_eco.rpt
file delete $eco_report $reports/6_eco_paths.rpt

# Time the routed layout on extracted parasitics
flow_extract_for_timing $rcx_rules_file
set before [timing_figures]
set cells_before [logic_cells]
set jogged_before [dict size [jogged_trunks]]
puts "eco: [llength $cells_before] cells, $jogged_before trunk nets with wire off M5 and M6"

# Pad hold at the fast corner in incremental global routing, then route the
# touched nets in detail. The repair aims 2 ps past the target to cover the
# detailed route and the trunk fix below. The target itself leaves room for
# sign-off, which read hold 2 to 3 ps worse than this extraction.
set hold_target [flow_setting eco_hold_target 10]
set hold_margin [flow_setting eco_hold_margin 12]
global_route -start_incremental
flow_step eco_repair
repair_timing -hold -hold_margin $hold_margin {*}[flow_setting eco_hold_repair_options {}]
rules_padding
detailed_placement
check_placement -verbose -report_file_name $reports/6_eco_placement.rpt
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
route_wiring_faults "the hold repair"

# Repair hold with the reserved tracks filled
# The chip may run bus wires on every reserved M6 and M7 track. Their coupling,
# doubled on late paths and cancelled on early ones, delays the capture clock
# against the launch, so hold is padded on those parasitics too. The wires stand
# in the layout only while it is extracted.
set filled_late_factor 2.0
set filled_early_factor 0.0
set filled_hold_margin [flow_setting eco_filled_hold_margin 4]
set filled_spef $results/6_eco_filled.spef

proc read_filled_parasitics {} {
  set names [aggressors_add]
  flow_extract_with_couplings $::rcx_rules_file
  write_spef $::filled_spef.extracted
  aggressors_remove $names
  aggressors_split $::filled_spef.extracted $::filled_spef
  file delete $::filled_spef.extracted
  read_spef -max -coupling_reduction_factor $::filled_late_factor $::filled_spef
  read_spef -min -coupling_reduction_factor $::filled_early_factor $::filled_spef
}

proc filled_hold_worst {} {
  set worst {}
  foreach scene $::scenes {
    lappend worst [lindex [scene_slack $scene min] 0]
  }
  tcl::mathfunc::min {*}$worst
}

# Repeat the repair while the routes it draws leave ends short
read_filled_parasitics
set filled_before [timing_figures]
for {set filled_round 1} {$filled_round <= 3} {incr filled_round} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $filled_hold_margin {*}[flow_setting eco_hold_repair_options {}]
  rules_padding
  detailed_placement
  check_placement -verbose -report_file_name $reports/6_eco_placement.rpt
  global_route -end_incremental -congestion_report_file $reports/6_eco_filled_congestion.rpt
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  route_wiring_faults "filled round $filled_round"
  read_filled_parasitics
  set worst [filled_hold_worst]
  puts [format "eco: hold with the reserved tracks filled %.1f ps after round %d" $worst $filled_round]
  if {$worst >= 0} break
}

# Route each jogged trunk again with M4 obstructed around its jogs, and take
# the obstructions off afterwards. The router hops on M4 where a power via
# stack fills the trunk's M6 track and the tracks beside it are reserved or
# barred to trunks, and the trunks' own layer range does not stop it. An
# obstruction stops short of the page buffers, whose pins are on M4.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set margin_along [expr {$dbu / 2}]
set margin_across [expr {2 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstructions {}
for {set round 1} {$round <= 4} {incr round} {
  set jogged [jogged_trunks]
  puts "eco: [dict size $jogged] trunk nets with wire off M5 and M6 before round $round"
  if {![dict size $jogged]} break
  dict for {net jogs} $jogged {
    foreach jog $jogs {
      lassign $jog layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {[$layer getRoutingLevel] < 5} {
        set layer $m4
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set grow_x $margin_along
        set grow_y $margin_across
      } else {
        set grow_x $margin_across
        set grow_y $margin_along
      }
      set left [expr {$x0 - $grow_x}]
      set bottom [expr {$y0 - $grow_y}]
      set right [expr {$x1 + $grow_x}]
      set top [expr {$y1 + $grow_y}]
      foreach box $macro_boxes {
        lassign $box macro_x0 macro_y0 macro_x1 macro_y1
        if {$macro_x1 <= $left || $macro_x0 >= $right || $macro_y1 <= $bottom || $macro_y0 >= $top} continue
        if {$macro_x1 <= $x0} {
          set left $macro_x1
        } elseif {$macro_x0 >= $x1} {
          set right $macro_x0
        } elseif {$macro_y1 <= $y0} {
          set bottom $macro_y1
        } elseif {$macro_y0 >= $y1} {
          set top $macro_y0
        }
      }
      lappend obstructions [odb::dbObstruction_create $block $layer $left $bottom $right $top]
      puts "eco: [$net getName] off M5 and M6 on $layer_name at ($x0 $y0) ($x1 $y1),\
        [$layer getName] obstructed from ($left $bottom) to ($right $top)"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -or_seed $round -output_drc $reports/6_eco_drc.rpt -verbose 1
  route_wiring_faults "trunk round $round"
}

# Take the temporary obstructions off again
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Route again the nets whose pin access buries a cell's V0 in M1
set file [open $results/6_route_via0.txt]
set via0_positions [split [string trim [read $file]] "\n"]
close $file
set via0_nets [via0_repair $via0_positions]

# Check the V0s again after the repair, and route again the nets that bury one, up to the rounds
# that the settings give (one by default: the positions above only)
set via0_rounds [flow_setting eco_via0_rounds 1]
set via0_left {}
for {set via0_round 2} {$via0_round <= $via0_rounds} {incr via0_round} {
  set via0_left [via0_find $results 6_eco_via0 $platform_dir]
  puts "eco: V0 round $via0_round, [llength $via0_left] V0s buried"
  if {![llength $via0_left]} break
  foreach name [via0_repair $via0_left] {
    if {$name ni $via0_nets} {
      lappend via0_nets $name
    }
  }
}
set jogged_after [dict size [jogged_trunks]]

# Check the layout and save it before extraction
set violations [drc_count $reports/6_eco_check_drc.rpt]
check_placement -verbose -report_file_name $reports/6_eco_placement.rpt
write_db $results/6_eco.odb
write_def $results/6_eco.def

# Time the layout again on extracted parasitics
flow_extract_for_timing $rcx_rules_file
set after [timing_figures]
read_filled_parasitics
set filled_after [timing_figures]
flow_extract_for_timing $rcx_rules_file
set cells_after [logic_cells]
foreach name $cells_before {
  set kept($name) 1
}
set added 0
foreach name $cells_after {
  if {![info exists kept($name)]} {
    incr added
  }
}
set removed [expr {[llength $cells_before] + $added - [llength $cells_after]}]

# Write the figures before and after the ECO
set file [open $eco_report w]
puts $file "Slack on extracted parasitics, in ps"
puts $file [format "%-6s %-6s %-6s %11s %11s %11s %11s %11s" mode corner check \
  "WNS before" "WNS after" "TNS before" "TNS after" "ends missed"]
set hold_worst {}
set setup_worst {}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach side {max min} check {setup hold} {
    lassign [dict get $before $scene $side] worst_before tns_before
    lassign [dict get $after $scene $side] worst_after tns_after count_after
    puts $file [format "%-6s %-6s %-6s %11.1f %11.1f %11.1f %11.1f %11d" $mode $corner $check \
      $worst_before $worst_after $tns_before $tns_after $count_after]
    if {$check eq "hold" && $corner eq "fast"} {
      lappend hold_worst $worst_after
    }
    if {$check eq "setup" && $corner eq "slow"} {
      lappend setup_worst $worst_after
    }
  }
}
puts $file "\nWith the reserved tracks filled, coupling x$filled_late_factor late and x$filled_early_factor early"
set filled_hold_worst {}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach side {max min} check {setup hold} {
    lassign [dict get $filled_before $scene $side] worst_before tns_before
    lassign [dict get $filled_after $scene $side] worst_after tns_after count_after
    puts $file [format "%-6s %-6s %-6s %11.1f %11.1f %11.1f %11.1f %11d" $mode $corner $check \
      $worst_before $worst_after $tns_before $tns_after $count_after]
    if {$check eq "hold"} {
      lappend filled_hold_worst $worst_after
    }
  }
}
set filled_hold_worst [tcl::mathfunc::min {*}$filled_hold_worst]
set hold_worst [tcl::mathfunc::min {*}$hold_worst]
set setup_worst [tcl::mathfunc::min {*}$setup_worst]
puts $file ""
puts $file [format "Hold at the fast corner: worst %.1f ps, target %d ps, repaired to %d ps: %s" $hold_worst \
  $hold_target $hold_margin [expr {$hold_worst >= $hold_target ? "met" : "MISSED"}]]
puts $file [format "Hold with the reserved tracks filled: worst %.1f ps, repaired to %d ps: %s" $filled_hold_worst \
  $filled_hold_margin [expr {$filled_hold_worst >= 0 ? "met" : "MISSED"}]]
puts $file [format "Setup at the slow corner: worst %.1f ps: %s" $setup_worst \
  [expr {$setup_worst >= 0 ? "met" : "MISSED"}]]
puts $file "Cells: [llength $cells_before] before, [llength $cells_after] after, $added added, $removed removed"
puts $file "check_drc: $violations violations"
puts $file "V0s buried by the routing: [llength $via0_positions], [llength $via0_nets] nets routed again"
if {$via0_rounds > 1} {
  puts $file "V0 checks after the repair: at most [expr {$via0_rounds - 1}], the last found [llength $via0_left] buried"
}
puts $file "check_placement: no faults"
puts $file "Trunk nets with wire off M5 and M6: $jogged_before before, $jogged_after after,\
  [expr {$round - 1}] rounds of routing them again"
close $file
puts "eco: hold [format %.1f $hold_worst] ps, setup [format %.1f $setup_worst] ps, $added cells added,\
  $violations violations, $jogged_after jogged trunks"

# Report the worst paths and the limits
foreach scene {func_slow shift_slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/6_eco_paths.rpt
}
foreach scene {func_fast shift_fast} {
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $reports/6_eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_eco_paths.rpt

# Stop on a fault that sign-off would fail
if {$violations || $jogged_after || $hold_worst < 0 || $setup_worst < 0} {
  error "eco: the layout still has faults, see $eco_report"
}
