# Floorplan

source flow/platform.tcl

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/ocana_cmp"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$results/reports"}]
file mkdir $results $reports

# Read the synthesized netlist
read_verilog $results/1_synth.v
link_design ocana_cmp
if {[file exists [flow_sdc func]]} {
  read_sdc [flow_sdc func]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Sum the cell area, counting each plain flop at the size of the scan flop
# that replaces it at the end of this stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  set scan_twin [$db findMaster [regsub {^DFF([HL])QN} [$master getName] {SDF\1}]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Size the L from the utilization over its own area
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set utilization 0.48
set aspect 1.6
set notch_width_share 0.40
set notch_height_share 0.45
set tap_distance 25.0
set tap_width [um [[$db findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / $tap_distance}]
set l_area_needed [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

# Keep width and height on five M6 and M7 tracks (0.32 um), which with the
# 1.6 ratio puts the height on a 1.6 um step.
set bus_step [expr {5 * [um [[[$db getTech] findLayer M6] getPitch]]}]
set height_step [expr {$bus_step * 5}]
set die_height [snap_up [expr {sqrt($l_area_needed / ($aspect * (1 - $notch_width_share * $notch_height_share)))}] $height_step]
set die_width [expr {$die_height * $aspect}]

# Put the notch corner on the same 0.32 um step, so the notch is never smaller than asked
set notch_x [snap_down [expr {$die_width * (1 - $notch_width_share)}] $bus_step]
set notch_y [snap_down [expr {$die_height * (1 - $notch_height_share)}] $bus_step]

# An implementation that keeps a released outline gives its box and notch corner instead
set fixed_outline [flow_setting outline_um {}]
if {[llength $fixed_outline]} {
  lassign $fixed_outline die_width die_height notch_x notch_y
  puts [format "Outline: kept from the settings, box %.3f x %.3f um, notch from (%.3f, %.3f)" \
    $die_width $die_height $notch_x $notch_y]
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, L needed %.1f um2" $cell_area $macro_area $l_area_needed]
puts [format "Outline: box %.3f x %.3f um, notch from (%.3f, %.3f), L %.1f um2" $die_width $die_height $notch_x $notch_y $l_area]

# Make the L-shaped die and its rows
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

# Start the rows one row above the south edge, because the rails and the
# cells' supply pins reach half a rail width beyond their row. Every rail then
# stays on a multiple of the row height from the die's origin.
set core_outline [lreplace $outline 1 1 $row_height]
set core_outline [lreplace $core_outline 3 3 $row_height]
initialize_floorplan -die_area $outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Derive the macro channel from the pin count: one M5 track for every two
# signal pins of the macro's pin edge, plus a row halo on each side.
set ram_master [[lindex $macros 0] getMaster]
set signal_pins 0
foreach mterm [$ram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set m5_pitch [um [[[$db getTech] findLayer M5] getPitch]]
set macro_halo [expr {8 * $row_height}]
set channel [expr {[snap_up [expr {$signal_pins * $m5_pitch / 2}] $site_width] + 2 * $macro_halo}]
puts [format "Macros: %d signal pins, channel %.3f um, halo %.3f um" $signal_pins $channel $macro_halo]

# Find a page buffer by its instance path
proc find_macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Move a macro's y down to where its M4 pins sit on M4 tracks, which the
# router needs to reach them. Off the grid, none of its pins has an access
# point (DRT-0073).
set pin_tracks [$block findTrackGrid [[$db getTech] findLayer M4]]
set track_first [lindex [$pin_tracks getGridY] 0]
set track_step [expr {[lindex [$pin_tracks getGridY] 1] - $track_first}]
foreach mterm [$ram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} break
}
set pin_offset [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]
proc on_pin_track {y} {
  set track [expr {($y + $::pin_offset - $::track_first) / $::track_step}]
  expr {$::track_first + $track * $::track_step - $::pin_offset}
}

# Place lane 0's buffers upright along the north edge, the east one flush with
# the notch, pin edges to the west, input buffers nearest the distributor.
set x [expr {$notch_x - $ram_width}]
foreach name {obuf1 obuf0 ibuf1 ibuf0} {
  set inst [find_macro "u_lane0*${name}*"]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [on_pin_track [expr {round(($die_height - $ram_height) * $dbu)}]]
  $inst setPlacementStatus FIRM
  set x [expr {$x - $channel - $ram_width}]
}

# Place lane 1's buffers upright along the south edge of the leg, the east one
# flush with the east edge, pin edges to the west toward lane 1's logic.
set x [expr {$die_width - $ram_width}]
foreach name {obuf1 obuf0 ibuf1 ibuf0} {
  set inst [find_macro "u_lane1*${name}*"]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [on_pin_track 0]
  $inst setPlacementStatus FIRM
  set x [expr {$x - $channel - $ram_width}]
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macros: %-28s %-3s (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cut the rows under the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Measure the farthest a row site lies from a tap in its own row
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst_tap_distance 0
set rows_without_tap 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  if {[llength $taps] == 0} {
    incr rows_without_tap
    continue
  }
  set taps [lsort -integer $taps]
  set distance [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set distance [expr {max($distance, ($right - $left) / 2)}]
  }
  set worst_tap_distance [expr {max($worst_tap_distance, $distance)}]
}
puts [format "Taps: %d rows, %d without a tap, farthest site %.2f um from a tap" \
  [llength [$block getRows]] $rows_without_tap [um $worst_tap_distance]]

# Place pins along one edge, evenly between two points, each on the nearest
# track of its layer
proc place_edge_pins {names layer edge from to} {
  set tech_layer [[$::db getTech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set track [um [expr {$origin + round(($position * $::dbu - $origin) / double($step)) * $step}]]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $track] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $track 0] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# List the ports that match a pattern, bits in ascending order
proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Place the input stream in the west edge's south half, next to the distributor
set corner_keepout 4.0
set input_stream [concat [ports s_axis_tdata] [ports s_axis_tvalid] [ports s_axis_tlast] [ports s_axis_tready]]
place_edge_pins $input_stream M4 west $corner_keepout [expr {$die_height / 2}]

# Place AHB-Lite, interrupt, clocks, resets and test above it
set register_port [concat [ports hsel] [ports haddr] [ports htrans] [ports hwrite] [ports hsize] \
  [ports hwdata] [ports hready] [ports hrdata] [ports hreadyout] [ports hresp] [ports irq]]
set control [concat [ports clk] [ports hclk] [ports rst_n] [ports hresetn] \
  [ports scan_en] [ports test_mode] [ports scan_in] [ports scan_out]]
place_edge_pins [concat $register_port $control] M4 west [expr {$die_height / 2}] [expr {$die_height - $corner_keepout}]

# Place the output stream on the south edge, under the gather west of the centre
set output_stream [concat [ports m_axis_tdata] [ports m_axis_tvalid] [ports m_axis_tlast] \
  [ports m_axis_tuser] [ports m_axis_tready]]
set output_pitch [expr {10 * $m5_pitch}]
place_edge_pins $output_stream M5 south [expr {$die_width / 2 - [llength $output_stream] * $output_pitch}] [expr {$die_width / 2}]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Pins: [$bterm getName] not placed"
    incr unplaced
  }
}
puts "Pins: [llength [$block getBTerms]] ports, $unplaced not placed"
if {$unplaced > 0} {
  error "ports left without a place on an edge"
}

# Reserve every fifth M6 and M7 track, then swap in the scan flops
if {[file exists flow/rules.tcl]} {
  source flow/rules.tcl
  rules_reserve_tracks
}
if {[file exists flow/scan.tcl]} {
  source flow/scan.tcl
  scan_swap
}

# Keep the signal layers and the placer out of the notch, which belongs to the
# NAND ECC decoder. This comes after the reserved tracks, whose proc skips a
# layer that already holds an obstruction on its first reserved track. M8 and
# M9 carry only the grid, which stops at the notch: an obstruction there would
# hold the straps under the notch a wide-metal spacing (1 um) away.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set top_signal_level [[[$db getTech] findLayer M7] getRoutingLevel]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
odb::dbBlockage_create $block {*}$notch_box

# Report the utilization over the L
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $reports/2_floorplan.rpt w]
puts $report [format "die_box_um %.3f %.3f" $die_width $die_height]
puts $report [format "notch_corner_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $placed_area / $l_area}]]
puts $report [format "rows %d" [llength [$block getRows]]]
puts $report [format "rows_without_tap %d" $rows_without_tap]
puts $report [format "farthest_site_from_tap_um %.2f" [um $worst_tap_distance]]
close $report
puts [format "Utilization: %.2f%% of the L" [expr {100 * $placed_area / $l_area}]]
flow_step floorplan_end

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
