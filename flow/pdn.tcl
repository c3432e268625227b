# Power grid

source flow/platform.tcl

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/ocana_cmp"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$results/reports"}]
file mkdir $reports

read_db $results/2_floorplan.odb

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 and M2 rails, an M8 strap over each rail and M9 straps across them.
# The M8 straps follow the rails at 0.27 um, so that every rail can reach its
# own strap through a stack, whose M6 and M7 landings the reserved tracks allow
# only in some places.
set bottom_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$bottom_row getBBox] yMin]} {
    set bottom_row $row
  }
}
set row_height [um [[$bottom_row getSite] getHeight]]

# Start the M8 straps over the bottom rail, with the net that the bottom row's
# orientation puts there (VSS under an unflipped row)
set bottom_rail_net [expr {[$bottom_row getOrient] eq "R0" ? "GROUND" : "POWER"}]
set m8_width 0.144
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $row_height}] \
  -spacing [expr {$row_height - $m8_width}] -offset 0 -starts_with $bottom_rail_net
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -spacing 9.2 -offset 4.0 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lay M5 straps over the SRAMs, across their M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 4.16 -offset 1.0 -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}

# Find the notch corner: the one vertex of the die inside its bounding box
set die_box [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_x $x
    set notch_y $y
  }
}

# Hold the M8 straps under the notch a wide-metal spacing away from it, by an
# obstruction that lives only while pdngen runs. The router's checker takes
# the notch for a wide shape, while pdngen spaces a strap by its own width.
set m8 [$tech findLayer M8]
set long_run [expr {[$die_box xMax] - $notch_x}]
set notch_margin [expr {[$m8 getSpacing $long_run $long_run] - [$m8 getSpacing [dbu $m8_width] $long_run]}]
set notch_guard [odb::dbObstruction_create $block $m8 $notch_x [expr {$notch_y - $notch_margin}] \
  [$die_box xMax] [$die_box yMax]]

# Build the grid. The straps are kept whole, because a stack may land anywhere
# along them. pdngen reports the rails as cut off, since only the stacks
# below join them to the straps.
pdngen -skip_trim
odb::dbObstruction_destroy $notch_guard

# Keep the supply pins on M9 alone, where the chip feeds the block
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# Find the reserved M6 and M7 tracks: every fifth from the block's first one
proc reserved_tracks {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set reserved {}
  set free {}
  set index 0
  foreach track $tracks {
    if {$index % 5 == 0} {
      lappend reserved $track
    } else {
      lappend free $track
    }
    incr index
  }
  return [list $reserved $free]
}
lassign [reserved_tracks M6] m6_reserved m6_free
lassign [reserved_tracks M7] m7_reserved m7_free
puts "Reserved: M6 [llength $m6_reserved] tracks from [um [lindex $m6_reserved 0]], M7 [llength $m7_reserved] tracks from [um [lindex $m7_reserved 0]]"

# Measure the distance from a position to the nearest reserved track
proc reserved_distance {reserved position} {
  set index [lsearch -sorted -integer -bisect $reserved $position]
  set distance 1e9
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $reserved]} {
      set distance [expr {min($distance, abs($position - [lindex $reserved $i]))}]
    }
  }
  return $distance
}

# A stack's M6 landing is a via-high bar at the rail, so it keeps spacing to a
# reserved track's wire only when the rail lies a full track pitch away.
set m6 [$tech findLayer M6]
set m6_clearance [expr {[$m6 getWidth] + [$m6 getSpacing]}]
proc m6_clear {y} {
  expr {[reserved_distance $::m6_reserved $y] >= $::m6_clearance}
}

# Find the via of each layer pair and the landing pad of each layer, the
# layer's width by the length that meets its minimum area
set stack_layers {M2 M3 M4 M5 M6 M7 M8}
foreach via [$tech getVias] {
  set via_between([[$via getBottomLayer] getName],[[$via getTopLayer] getName]) $via
}
foreach name [lrange $stack_layers 1 end-1] {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set length [expr {2 * int(ceil([$layer getArea] / double($width) / 2))}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set landing($name) [list [expr {$length / 2}] [expr {$width / 2}]]
  } else {
    set landing($name) [list [expr {$width / 2}] [expr {$length / 2}]]
  }
}

# Raise a via stack from a layer up to the M8 strap above it
proc add_stack {swire x y bottom} {
  set levels [lrange $::stack_layers [lsearch $::stack_layers $bottom] end]
  foreach lower [lrange $levels 0 end-1] upper [lrange $levels 1 end] {
    odb::dbSBox_create $swire $::via_between($lower,$upper) $x $y STRIPE
    if {$upper ne "M8"} {
      lassign $::landing($upper) half_x half_y
      odb::dbSBox_create $swire [$::tech findLayer $upper] \
        [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
    }
  }
}

# Join two rails of one net by an M3 jumper
proc add_jumper {swire x y_from y_to} {
  set m3 [$::tech findLayer M3]
  set half [expr {[$m3 getWidth] / 2}]
  set low [expr {min($y_from, $y_to)}]
  set high [expr {max($y_from, $y_to)}]
  odb::dbSBox_create $swire $m3 [expr {$x - $half}] [expr {$low - $half}] [expr {$x + $half}] [expr {$high + $half}] STRIPE
  foreach y [list $y_from $y_to] {
    if {![info exists ::jumper_via($x,$y)]} {
      odb::dbSBox_create $swire $::via_between(M2,M3) $x $y STRIPE
      set ::jumper_via($x,$y) 1
    }
  }
}

# Collect the shapes of a net on one layer as {low high from to}, across the
# layer's direction first
proc net_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } else {
        lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Stack columns lie on the middle free track of every eighth group of five M7
# tracks (2.56 um), the first half a step in from the west edge and its pins.
# At 5.12 um the estimated drop was 3.1%, at 2.56 um 1.5%.
set m7_tracks [lsort -integer [concat $m7_reserved $m7_free]]
set column_step 40
set column_phase [expr {$column_step / 2 + 2}]
set columns {}
set column_candidates {}
for {set index 2} {$index < [llength $m7_tracks]} {incr index 5} {
  lappend column_candidates [lindex $m7_tracks $index]
  if {$index % $column_step == $column_phase} {
    lappend columns [lindex $m7_tracks $index]
  }
}

# Choose the places for stacks or jumpers along a rail piece: the columns
# inside it, or else the candidate track nearest its middle
set end_margin [dbu 0.2]
proc rail_positions {from to} {
  set inside {}
  foreach x $::columns {
    if {$x >= $from + $::end_margin && $x <= $to - $::end_margin} {
      lappend inside $x
    }
  }
  if {[llength $inside] == 0} {
    set middle [expr {($from + $to) / 2}]
    set best ""
    foreach x $::column_candidates {
      if {$x >= $from + $::end_margin && $x <= $to - $::end_margin &&
          ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
        set best $x
      }
    }
    if {$best ne ""} {
      lappend inside $best
    }
  }
  return $inside
}

# Tell whether a shape list covers a point, with a margin
proc covers {shapes across along margin} {
  foreach shape $shapes {
    lassign $shape low high from to
    if {$across - $margin >= $low && $across + $margin <= $high && $along - $margin >= $from && $along + $margin <= $to} {
      return 1
    }
  }
  return 0
}

# Raise stacks from the clear rails, and join each blocked rail by M3 jumpers
# to the nearest clear rail of its net, two rails away. VDD jumpers run two M3
# tracks east of the column and VSS jumpers two tracks west, so that jumpers of
# the two nets never meet.
set rail_pitch [dbu [expr {2 * $row_height}]]
set jumper_offset(VDD) [expr {2 * [[$tech findLayer M3] getPitch]}]
set jumper_offset(VSS) [expr {-2 * [[$tech findLayer M3] getPitch]}]
set v7_margin [dbu 0.027]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails [net_shapes $net M2]
  set straps [net_shapes $net M8]
  set swire [odb::dbSWire_create $net ROUTED]

  # Sort the rail pieces: a clear piece has at least one place where its stack
  # keeps off the reserved M6 tracks and meets its M8 strap
  set clear {}
  set blocked {}
  foreach rail $rails {
    lassign $rail low high from to
    set y [expr {($low + $high) / 2}]
    set positions [rail_positions $from $to]
    set stack_positions {}
    if {[m6_clear $y]} {
      foreach x $positions {
        if {[covers $straps $y $x $v7_margin]} {
          lappend stack_positions $x
        }
      }
    }
    if {[llength $stack_positions] > 0} {
      lappend clear [list $y $from $to $stack_positions]
    } else {
      lappend blocked [list $y $from $to $positions]
    }
  }

  set stacks 0
  foreach rail $clear {
    lassign $rail y from to positions
    foreach x $positions {
      add_stack $swire $x $y M2
      incr stacks
    }
  }

  # Join the blocked pieces, again and again, so that a piece whose neighbours
  # are blocked too can reach a clear rail through one that is already joined
  set joined_rails $clear
  set jumpers 0
  set waiting $blocked
  while {[llength $waiting] > 0} {
    set still_waiting {}
    foreach rail $waiting {
      lassign $rail y from to positions
      set joined 0
      foreach x $positions {
        set xj [expr {$x + $jumper_offset($net_name)}]
        foreach target [list [expr {$y - $rail_pitch}] [expr {$y + $rail_pitch}]] {
          set found 0
          foreach other $joined_rails {
            lassign $other other_y other_from other_to
            if {$other_y == $target && $xj >= $other_from + $end_margin && $xj <= $other_to - $end_margin} {
              set found 1
              break
            }
          }
          if {$found} {
            add_jumper $swire $xj $y $target
            incr jumpers
            incr joined
            break
          }
        }
      }
      if {$joined > 0} {
        lappend joined_rails $rail
      } else {
        lappend still_waiting $rail
      }
    }
    if {[llength $still_waiting] == [llength $waiting]} break
    set waiting $still_waiting
  }
  set floating [llength $still_waiting]
  foreach rail $still_waiting {
    lassign $rail y from to
    puts "Grid: $net_name rail at y [um $y] from [um $from] to [um $to] has no joined neighbour"
  }
  set rail_count($net_name) [llength $rails]
  set clear_count($net_name) [llength $clear]
  set blocked_count($net_name) [llength $blocked]
  set stack_count($net_name) $stacks
  set jumper_count($net_name) $jumpers
  set floating_count($net_name) $floating
  puts "Grid: $net_name [llength $rails] rail pieces, [llength $clear] clear with $stacks stacks,\
    [llength $blocked] blocked with $jumpers jumpers, $floating without a neighbour"
}

# Raise stacks from the M5 straps over the SRAMs on a free M7 track in each strap
set macro_stacks 0
set v5_half [expr {[[$tech findLayer M5] getWidth] / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [net_shapes $net M8]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach stripe [net_shapes $net M5] {
    lassign $stripe left right bottom top
    set middle [expr {($left + $right) / 2}]
    set x ""
    foreach track $m7_free {
      if {$track - $v5_half >= $left && $track + $v5_half <= $right &&
          ($x eq "" || abs($track - $middle) < abs($x - $middle))} {
        set x $track
      }
    }
    if {$x eq ""} {
      error "no free M7 track over the M5 strap at [um $left]"
    }
    foreach strap $straps {
      lassign $strap low high from to
      set y [expr {($low + $high) / 2}]
      if {$y - $end_margin < $bottom || $y + $end_margin > $top} continue
      if {![m6_clear $y] || ![covers [list $strap] $y $x $v7_margin]} continue
      add_stack $swire $x $y M5
      incr macro_stacks
    }
  }
}
puts "Grid: $macro_stacks stacks over the SRAMs"

# Count supply metal on or beside the reserved tracks: shapes that overlap a
# reserved track, and shapes within spacing of its wire. The cuts lie inside
# their landings, so the metal of both layers covers them.
proc reserved_hits {reserved low high half_width spacing} {
  set overlap 0
  set near 0
  set first [lsearch -sorted -integer -bisect $reserved [expr {$low - $half_width - $spacing}]]
  for {set i [expr {max($first, 0)}]} {$i < [llength $reserved]} {incr i} {
    set track [lindex $reserved $i]
    if {$track - $half_width - $spacing >= $high} break
    if {$track + $half_width + $spacing <= $low} continue
    if {$track - $half_width < $high && $track + $half_width > $low} {
      incr overlap
    } else {
      incr near
    }
  }
  return [list $overlap $near]
}
set m7 [$tech findLayer M7]
set on_reserved 0
set beside_reserved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        switch [$layer getName] {
          M6 {
            lassign [reserved_hits $m6_reserved [$shape yMin] [$shape yMax] [expr {[$m6 getWidth] / 2}] [$m6 getSpacing]] overlap near
          }
          M7 {
            lassign [reserved_hits $m7_reserved [$shape xMin] [$shape xMax] [expr {[$m7 getWidth] / 2}] [$m7 getSpacing]] overlap near
          }
          default {
            continue
          }
        }
        incr on_reserved $overlap
        incr beside_reserved $near
      }
    }
  }
}
puts "Reserved: $on_reserved supply shapes on reserved M6 or M7 tracks, $beside_reserved within spacing"

# Check that both nets are in one piece
set grid_errors 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports/3_pdn_$net_name.rpt} message]} {
    puts "Grid: check_power_grid $net_name failed: $message"
    incr grid_errors
  } else {
    puts "Grid: check_power_grid $net_name clean"
  }
}

# Report the grid
set report [open $reports/3_pdn.rpt w]
foreach net_name {VDD VSS} {
  puts $report "$net_name rail_pieces $rail_count($net_name) clear $clear_count($net_name) blocked $blocked_count($net_name)\
    stacks $stack_count($net_name) jumpers $jumper_count($net_name) floating $floating_count($net_name)"
}
puts $report "sram_stacks $macro_stacks"
puts $report "m6_reserved_first_um [um [lindex $m6_reserved 0]] m7_reserved_first_um [um [lindex $m7_reserved 0]]"
puts $report "supply_shapes_on_reserved_tracks $on_reserved"
puts $report "supply_shapes_within_spacing_of_reserved_tracks $beside_reserved"
puts $report "check_power_grid_failures $grid_errors"
close $report

write_db $results/3_pdn.odb
write_def $results/3_pdn.def

if {$grid_errors > 0 || $on_reserved > 0 || $beside_reserved > 0} {
  error "power grid check failed"
}
