# Spare cell pictures

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set view $::env(SPARE_PICTURE)
if {$view ni {base change}} {
  error "spare picture: SPARE_PICTURE must be base or change, not '$view'"
}
set results $::env(SPARE_RESULTS)
set output [file normalize $::env(PICTURE)]
set width 1600

# Read the abstracts and the final layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $results/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Read the spares and the nets of the change from the ECO report
# The report lists each used spare in its gate table and the nets after "Nets routed again: N".
set used {}
set rerouted {}
if {$view eq "change"} {
  set file [open $::env(SPARE_ECO_REPORT)]
  set lines [split [read $file] "\n"]
  close $file
  set net_count -1
  set in_table 0
  foreach line $lines {
    if {[string match "gate *role *spare *" $line]} {
      set in_table 1
      continue
    }
    if {$in_table && [string trim $line] eq ""} {
      set in_table 0
    }
    if {$in_table} {
      lappend used [lindex $line 2]
    }
  }
  set index [lsearch -glob $lines "Nets routed again: *"]
  if {$index >= 0} {
    set net_count [lindex [lindex $lines $index] end]
    set rerouted [lindex $lines [expr {$index + 1}]]
  }
  if {[llength $used] == 0} {
    error "spare picture: no used spares in $::env(SPARE_ECO_REPORT)"
  }
  if {$net_count < 1 || [llength $rerouted] != $net_count} {
    error "spare picture: expected $net_count nets routed again, read [llength $rerouted]"
  }
  foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
      error "spare picture: used spare $name is not in the layout"
    }
  }
  foreach name $rerouted {
    if {[$block findNet $name] eq "NULL"} {
      error "spare picture: net $name is not in the layout"
    }
  }
}

# Sort the spares by role: logic, flops on clk and flops on hclk
set roles {tie inv nand2 nor2 and2 or2 ao22 aoi21 oai21 xor2 buf delay flop_clk flop_hclk}
set pattern "^spare_(.+)_([join $roles |])\$"
set counts {logic 0 flop_clk 0 flop_hclk 0 used 0}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $pattern $name -> group role]} {
    error "spare picture: $name has no known role"
  }
  dict set groups $group 1
  if {$name in $used} {
    gui::highlight_inst $name 4
    dict incr counts used
  } elseif {$role eq "flop_clk"} {
    gui::highlight_inst $name 1
    dict incr counts flop_clk
  } elseif {$role eq "flop_hclk"} {
    gui::highlight_inst $name 3
    dict incr counts flop_hclk
  } else {
    gui::highlight_inst $name 2
    dict incr counts logic
  }
}
# A change on a layout without spares uses new cells of its own names
foreach name $used {
  if {![string match spare_* $name]} {
    gui::highlight_inst $name 4
    dict incr counts used
  }
}
set group_count [dict size $groups]
if {$group_count == 0 && $view eq "base"} {
  error "spare picture: no spare cells in $results/final.def"
}
if {[dict get $counts used] != [llength $used]} {
  error "spare picture: highlighted [dict get $counts used] of [llength $used] used spares"
}
puts "spare picture: $group_count groups, $counts"

# Draw the nets of the change over the cells
foreach name $rerouted {
  gui::highlight_net $name 0
}

# Show the cells in grey under the spares, without fill, routing or supply
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false

if {$view eq "change"} {
  # Frame the used spares in a square of 60 um, kept inside the die
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach name $used {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  set side 60.0
  set left [expr {min(max(($x0 + $x1 - $side) / 2.0, 0.0), $die_width - $side)}]
  set bottom [expr {min(max(($y0 + $y1 - $side) / 2.0, 0.0), $die_height - $side)}]
  set right [expr {$left + $side}]
  set top [expr {$bottom + $side}]
  puts [format "spare picture: corner at %.1f %.1f um, used spares in %.1f %.1f %.1f %.1f um" $left $bottom $x0 $y0 $x1 $y1]

  # Outline the corner in the die picture
  foreach {xa ya xb yb} [list $left $bottom $right $bottom $right $bottom $right $top $right $top $left $top $left $top $left $bottom] {
    gui::add_ruler $xa $ya $xb $yb "corner"
  }
  gui::set_display_controls "Rulers" visible true
}

# Add the legend under the die
set label_size [expr {max(14, $width / 70)}]
proc legend {column row color text} {
  set x [expr {$column * $::die_width / 2.0}]
  set y [expr {-5.5 - 6.5 * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size $::label_size $text
}
set flops [expr {[dict get $counts flop_clk] + [dict get $counts flop_hclk]}]
if {$view eq "base"} {
  legend 0 0 "#00ffff" "spare logic and tie cells ([dict get $counts logic])"
  legend 0 1 white "spare groups ($group_count), flops ($flops)"
  legend 1 0 "#ffff00" "spare flops on clk ([dict get $counts flop_clk])"
  legend 1 1 "#ff40ff" "spare flops on hclk ([dict get $counts flop_hclk])"
  legend 0 2 white "Release 1.6 ECO-ready layout: spare cells over the cells of the block (grey), without fill."
} else {
  legend 0 0 "#ff4040" "cells of the change ([dict get $counts used])"
  legend 0 1 "#00ff00" "nets routed again ([llength $rerouted])"
  if {$group_count} {
    legend 1 0 "#00ffff" "other spare logic and tie cells ([dict get $counts logic])"
    legend 1 1 "#ffff00" "other spare flops, clk [dict get $counts flop_clk], hclk [dict get $counts flop_hclk]"
  }
  if {[info exists ::env(SPARE_PICTURE_TITLE)]} {
    legend 0 2 white $::env(SPARE_PICTURE_TITLE)
  } else {
    legend 0 2 white "Interrupt test bit as a metal-only change on the $group_count spare groups of release 1.6, without fill."
  }
}
save_image -area [list -6 -24 [expr {$die_width + 6}] [expr {$die_height + 6}]] -width $width $output
puts "spare picture: $output"
if {$view eq "base"} {
  return
}

# Name the used roles of each group beside the group
set named {}
foreach name $used {
  if {![regexp $pattern $name -> group role]} {
    set group $name
    set role ""
  }
  set box [[$block findInst $name] getBBox]
  set x [expr {[$box xMax] / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[dict exists $named $group]} {
    lassign [dict get $named $group] roles old_x old_y
    set x [expr {max($x, $old_x)}]
    set y [expr {max($y, $old_y)}]
  } else {
    set roles {}
  }
  dict set named $group [list [concat $roles $role] $x $y]
}
dict for {group entry} $named {
  lassign $entry roles x y
  set text [expr {[llength $roles] ? "$group: [join $roles {, }]" : $group}]
  add_label -position [list [expr {$x + 3.0}] $y] -anchor "left center" -color "#ff8080" -size 16 $text
}

# Title the corner
add_label -position [list [expr {$left + 1.0}] [expr {$top - 1.5}]] -anchor "left center" -color white -size 16 \
  [format "Corner of the change, %.0f um square at (%.1f, %.1f) um" $side $left $bottom]
add_label -position [list [expr {$left + 1.0}] [expr {$top - 4.0}]] -anchor "left center" -color white -size 16 \
  "Cells of the change red, nets routed again green, other cells hidden"

# Hide the other standard cells, whose outlines bury the labels at this scale
gui::set_display_controls "Instances/StdCells/*" visible false
gui::clear_rulers
set corner [file normalize $::env(PICTURE_CORNER)]
save_image -area [list $left $bottom $right $top] -width 960 $corner
puts "spare picture: $corner"
