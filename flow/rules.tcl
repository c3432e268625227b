# Manufacturability rules

# Find where a horizontal or vertical line runs inside the die outline
proc rules_die_spans {horizontal position} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  set count [llength $points]

  # Collect the edges that cross the line, then pair them up by the even-odd rule
  set crossings {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$horizontal} {
      if {$x1 != $x2} continue
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      if {$position >= $low && $position < $high} {
        lappend crossings $x1
      }
    } else {
      if {$y1 != $y2} continue
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      if {$position >= $low && $position < $high} {
        lappend crossings $y1
      }
    }
  }
  set spans {}
  foreach {low high} [lsort -integer $crossings] {
    lappend spans [list $low $high]
  }
  return $spans
}

# Reserve tracks for the NAND channel buses
proc rules_reserve_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "rules_reserve_tracks: $layer_name has no track grid"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set half_width [expr {[$layer getWidth] / 2}]

    # Skip a layer that an earlier call has reserved already
    set first [lindex $tracks 0]
    set done 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
      set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
      if {$low == $first - $half_width && $high == $first + $half_width} {
        set done 1
        break
      }
    }
    if {$done} {
      puts "rules_reserve_tracks: $layer_name is reserved already"
      continue
    }

    # Block every fifth track from the first one, all nets and supplies included
    set reserved 0
    for {set k 0} {$k < [llength $tracks]} {incr k 5} {
      set track [lindex $tracks $k]
      foreach span [rules_die_spans $horizontal $track] {
        lassign $span low high
        if {$horizontal} {
          odb::dbObstruction_create $block $layer \
            $low [expr {$track - $half_width}] $high [expr {$track + $half_width}]
        } else {
          odb::dbObstruction_create $block $layer \
            [expr {$track - $half_width}] $low [expr {$track + $half_width}] $high
        }
      }
      incr reserved
    }
    puts "rules_reserve_tracks: $layer_name reserved $reserved of [llength $tracks] tracks,\
      first at [format %.3f [expr {double($first) / [$block getDbUnitsPerMicron]}]] um"
  }
}

# List masters with five or more signal pins in Liberty, and the scan flops
proc rules_padded_masters {} {
  set db [ord::get_db]
  set masters {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![$master isCore]} continue
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] in {input output inout tristate}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5 || [string match SDFH* $name]} {
      lappend masters $name
    }
  }
  return [lsort -unique $masters]
}

# Pad scan flops and wide cells by one site
proc rules_padding {} {
  set masters [rules_padded_masters]
  if {[llength $masters] == 0} {
    error "rules_padding: the Liberty query found no masters"
  }
  set_placement_padding -masters $masters -left 1 -right 1

  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      incr padded
    }
  }
  puts "rules_padding: [llength $masters] masters, $padded instances padded"
  return $masters
}

# Tell buffers and inverters from clock tree sinks
proc rules_is_repeater {inst} {
  # Take the first view, since each corner's Liberty gives the cell again
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# List clock nets from the root to the last buffer level
proc rules_clock_trunk_nets {} {
  set block [ord::get_db_block]

  # Walk the clock network from each clock port through repeaters and clock gates
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  array set seen {}
  set trunks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen($net)]} continue
    set seen($net) 1

    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set inst [$iterm getInst]
      set repeater [rules_is_repeater $inst]
      if {!$repeater} {
        incr sinks
      }
      if {$repeater || [string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Keep clock trunks on M5 and M6 and the leaf nets on M2 to M5, for the
# routing stages
proc rules_clock_layers {} {
  # Keep the leaf nets below M6, because on M6 and M7 they run beside the
  # reserved tracks, whose bus wires add up to 17 fF to a leaf net
  set_routing_layers -clock [flow_setting clock_leaf_layers M2-M5]

  # Give the trunks 0.036 um of spacing on M5 and M6. The M6 track beside a
  # reserved one lies 0.032 um from the reserved track's obstruction, so the
  # router keeps trunks off those tracks. Twice the spacing did that too, but
  # made the router step around the columns of power stacks on M4.
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {M5:M6 0.036}
  }

  # Hold each trunk net to M5 and M6 as well, because the clock layer range
  # alone left gated trunks with long runs on M4
  set trunks [rules_clock_trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
    flow_hold_net_layers [$net getName] M5-M6
  }
  puts "rules_clock_layers: [llength $trunks] trunk nets on M5-M6"
  return $trunks
}
