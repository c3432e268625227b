# Layout pictures

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/ocana_cmp"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$results/reports"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placement"}]
if {$picture ni {placement clock congestion}} {
  error "pictures: PICTURE must be placement, clock or congestion, not $picture"
}

# Draw the cells at 0.17 um a pixel or finer, because the GUI leaves out a
# cell of less than a pixel unless it is highlighted
set width [dict get {placement 1600 clock 1600 congestion 1200} $picture]
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set width $::env(PICTURE_WIDTH)
}

# Take the placement and the clock from the final layout, and route the
# clock tree stage again for the congestion
set stage [dict get {placement final clock final congestion 5_cts} $picture]

# Give the GUI full paths, because it fails to save an image to a relative one
set output [file normalize $reports/$picture.png]
file mkdir [file dirname $output]

# Read the abstracts, the slow corner and the stage's layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
suppress_message STA 1212
foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*]] {
  read_liberty $library
}
read_liberty $lib_dir/fakeram_256x128.lib
read_def $results/$stage.def
source flow/settings.tcl
read_sdc [flow_sdc func]
source flow/rules.tcl
puts "pictures: $picture from $results/$stage.def"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Frame the die with a strip below it for the legend
set view [list -6 -30 [expr {$die_width + 6}] [expr {$die_height + 6}]]
set label_size [expr {max(14, $width / 70)}]

# Start from a bare view on black: no routing, supply, rows or pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true

# Write one line of the legend in one of two columns
proc legend {column row color text} {
  set x [expr {$column * $::die_width / 2.0}]
  set y [expr {-5.5 - 6.5 * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size $::label_size $text
}

# Name each page buffer by lane and buffer, one word above the other
proc label_macros {color} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(lane[01])\.u_([io]buf[01])} [$inst getName] -> lane buffer]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    add_label -position [list $x [expr {$y + 3}]] -color $color -size $::label_size $lane
    add_label -position [list $x [expr {$y - 3}]] -color $color -size $::label_size $buffer
  }
}

if {$picture eq "placement"} {
  # Take the unit of a named cell from its path
  set unit_prefixes {
    lane0 {u_lane0}
    lane1 {u_lane1}
    distributor {u_distributor}
    gather {u_gather}
    registers {u_regs u_stats u_ctrl_cdc u_stat_cdc u_core_reset}
  }
  set unit [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit_name prefixes} $unit_prefixes {
      foreach prefix $prefixes {
        if {[string match $prefix.* $name]} {
          dict set unit $name $unit_name
          lappend frontier $name
        }
      }
    }
  }

  # Synthesis leaves its gates unnamed (_123_), so give each the unit of the
  # nearest named cell or page buffer along signal nets. Nets of more than 32
  # pins (resets, scan enable) are not followed, and the flow's buffers are
  # passed through without taking a unit.
  set net_insts [dict create]
  set inst_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} continue
    set names {}
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      lappend names $name
      dict lappend inst_nets $name $net
    }
    dict set net_insts $net $names
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      if {![dict exists $inst_nets $name]} continue
      set found [dict get $unit $name]
      foreach net [dict get $inst_nets $name] {
        foreach other [dict get $net_insts $net] {
          if {[dict exists $unit $other]} continue
          dict set unit $other $found
          lappend next $other
        }
      }
    }
    set frontier $next
  }

  # Colour the units with highlight groups, leaving the cells that the flow
  # inserted in the GUI's own grey
  set groups {lane0 2 lane1 1 distributor 3 gather 4 registers 0}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name] || [string match u_* $name]} {
      if {[dict exists $unit $name]} {
        gui::highlight_inst $name [dict get $groups [dict get $unit $name]]
        dict incr counts [dict get $unit $name]
      } else {
        dict incr counts "no unit"
      }
    } else {
      dict incr counts "inserted"
    }
  }
  puts "pictures: cells $counts"

  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false

  # Label the page buffers and write the legend
  label_macros white
  legend 0 0 "#00ffff" "lane 0 (u_lane0)"
  legend 0 1 "#ffff00" "lane 1 (u_lane1)"
  legend 0 2 "#ff40ff" "distributor (u_distributor)"
  legend 1 0 "#ff4040" "gather (u_gather)"
  legend 1 1 "#40ff40" "registers, statistics and crossings"
  legend 1 2 "#b0b0b0" "buffers, clock tree, hold cells, taps (grey)"
  legend 0 3 white "Final placement without fill cells, routing or supply. The page buffers are outlined."
  save_image -area $view -width $width $output
}

if {$picture eq "clock"} {
  set trunks [rules_clock_trunk_nets]
  puts "pictures: [llength $trunks] clock trunk nets"

  # Show the trunk nets alone on M5 and M6, the reserved tracks as the M6 and
  # M7 obstructions, and the cells in grey
  foreach net $trunks {
    gui::focus_net $net
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Blockages/Routing" visible true
  foreach {layer color} {M5 "#ff9900" M6 "#00d0ff" M7 "#c050ff"} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }
  label_macros white

  # Centre a detail, in which the reserved tracks can be told apart, on the
  # trunk driver with the most trunk pins around it
  set detail_width 8.0
  set detail_height 5.0
  set pins {}
  set drivers {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lappend pins $point
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $point
      }
    }
  }
  set most -1
  foreach driver $drivers {
    lassign $driver x y
    set count 0
    foreach pin $pins {
      lassign $pin px py
      if {abs($px - $x) < $detail_width / 2 && abs($py - $y) < $detail_height / 2} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set detail [list [expr {$x - $detail_width / 2}] [expr {$y - $detail_height / 2}] \
        [expr {$x + $detail_width / 2}] [expr {$y + $detail_height / 2}]]
    }
  }
  lassign $detail x0 y0 x1 y1
  puts [format "pictures: detail (%.2f, %.2f) to (%.2f, %.2f) with %d trunk pins" $x0 $y0 $x1 $y1 $most]

  # Frame the detail in the whole view
  gui::set_display_controls "Rulers" visible true
  gui::add_ruler $x0 $y0 $x1 $y0 " " detail_south
  gui::add_ruler $x1 $y0 $x1 $y1 " " detail_east
  gui::add_ruler $x1 $y1 $x0 $y1 " " detail_north
  gui::add_ruler $x0 $y1 $x0 $y0 " " detail_west
  add_label -position [list [expr {$x1 + 1.5}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
    -color white -size $label_size "detail"

  # Write the legend
  legend 0 0 "#ff9900" "clock trunk on M5 (vertical)"
  legend 0 1 "#00d0ff" "clock trunk on M6 (horizontal)"
  legend 0 2 "#b0b0b0" "cells and page buffers (grey outlines)"
  legend 1 0 "#00a0c0" "reserved M6 tracks, every fifth (thin)"
  legend 1 1 "#c050ff" "reserved M7 tracks, every fifth (thin)"
  legend 1 2 "#c050ff" "notch, obstructed on M1 to M7"
  legend 0 3 white [format "Final layout with %d trunk nets, root to last buffer level.\
    Detail enlarged at top right." [llength $trunks]]
  save_image -area $view -width $width $output

  # Save the detail on its own, without the cells and titled in its top left
  # corner
  gui::clear_rulers
  gui::clear_labels
  gui::set_display_controls "Instances/*" visible false
  add_label -position [list [expr {$x0 + 0.1}] [expr {$y1 - 0.1}]] -anchor "top left" -color white \
    -size 20 [format "detail %.0f x %.0f um at (%.1f, %.1f)" $detail_width $detail_height $x0 $y0]
  set detail_output [file rootname $output]_detail.png
  save_image -area $detail -width [expr {round(0.34 * $width)}] $detail_output
  puts "pictures: wrote $detail_output"
}

if {$picture eq "congestion"} {
  # Set the routing stage's layers and trunk rule. OpenROAD has no command
  # that holds a single net to a layer range, which the flow uses for the
  # trunks, so here they take the clock nets' range.
  if {[info commands flow_hold_net_layers] eq ""} {
    proc flow_hold_net_layers {net layers} {}
  }
  set_routing_layers -signal M1-M7
  rules_clock_layers
  rules_reserve_tracks

  global_route -allow_congestion

  # Show the congestion over all layers, with its scale
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild

  # Label the page buffers and write the legend
  label_macros white
  legend 0 0 white "Global-route congestion of the clock tree stage on M1 to M7, scale at the top right."
  legend 0 1 white "Blocked tracks count as used: rails, supply vias, reserved M6 and M7 tracks,"
  legend 0 2 white "page buffers (M1 to M4) and the notch (M1 to M7)."
  save_image -area $view -width $width $output
}

puts "pictures: wrote $output"
