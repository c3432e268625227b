# Spare cells

# Roles of a spare group and their masters
# A group holds what a late fix in this design takes: register bits with a synchronous reset and
# their read mux (and2, ao22), interrupt and status terms (or2, nand2, nor2), a next-state term
# (aoi21, oai21), a counter bit (xor2), an inverted flop output (inv), a drive and a hold delay
# (buf, delay), and a flop of each clock near it.
set ::spare_roles {
  tie TIELOx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 ao22 AO22x1
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 buf BUFx2 delay BUFx2
}
set ::spare_flop_master SDFHx1

proc spare_um {value} { expr {$value / double($::spare_dbu)} }
proc spare_dbu {value} { expr {round($value * $::spare_dbu)} }

# Centre of an instance in um
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a point to the nearest of a list of points, Manhattan, and its index
proc spare_nearest {x y points} {
  set best 1e12
  set best_index -1
  set index 0
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set best_index $index
    }
    incr index
  }
  list $best $best_index
}

# Registers by the clock port that they trace back to, with their places
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
    lassign [spare_centre $inst] x y
    dict lappend registers [scan_clock_root [$inst findITerm CLK]] [list $x $y [$inst getName]]
  }
  return $registers
}

# Rows by index, each a list of free spans in um
# A span is a row piece clear of the page buffers with their halo and of the blockages.
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo $::spare_macro_halo
    lappend keepouts [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
      [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }

  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    set pieces [list [list [spare_um [$box xMin]] [spare_um [$box xMax]]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$y1 <= $ky0 + 1e-6 || $y0 >= $ky1 - 1e-6} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px1 <= $kx0 || $px0 >= $kx1} {
          lappend cut $piece
          continue
        }
        if {$px0 < $kx0} {
          lappend cut [list $px0 $kx0]
        }
        if {$px1 > $kx1} {
          lappend cut [list $kx1 $px1]
        }
      }
      set pieces $cut
    }
    set index [expr {round($y0 / $::spare_row_height)}]
    dict set ::spare_row_orient $index [$row getOrient]
    foreach piece $pieces {
      dict lappend spans $index $piece
    }
  }
  return $spans
}

# Taps and spares placed so far, by row index, as spans in um
proc spare_mark {index x0 x1} {
  dict lappend ::spare_taken $index [list $x0 $x1]
}

proc spare_row_free {index x0 x1} {
  if {![dict exists $::spare_spans $index]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::spare_spans $index] {
    if {$x0 >= [lindex $span 0] - 1e-6 && $x1 <= [lindex $span 1] + 1e-6} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::spare_taken $index]} {
    foreach span [dict get $::spare_taken $index] {
      if {$x0 < [lindex $span 1] - 1e-6 && $x1 > [lindex $span 0] + 1e-6} {
        return 0
      }
    }
  }
  return 1
}

# Find the free block of rows nearest a point: x and row index of its lower left corner, or empty
proc spare_find_block {x y width rows} {
  set site $::spare_site_width
  set height $::spare_row_height
  set best {}
  set best_distance 1e12
  set centre_index [expr {round($y / $height - $rows / 2.0)}]
  for {set offset 0} {$offset < 200} {incr offset} {
    if {$offset * $height > $best_distance} break
    foreach sign {1 -1} {
      if {$offset == 0 && $sign < 0} continue
      set index [expr {$centre_index + $sign * $offset}]
      set dy [expr {abs(($index + $rows / 2.0) * $height - $y)}]
      set start [expr {round(($x - $width / 2.0) / $site) * $site}]
      for {set step 0} {$step < 2000} {incr step} {
        if {$step * $site + $dy > $best_distance} break
        foreach side {1 -1} {
          set block_x [expr {$start + $side * $step * $site}]
          set distance [expr {$dy + abs($block_x + $width / 2.0 - $x)}]
          if {$distance >= $best_distance} continue
          set free 1
          for {set row 0} {$row < $rows} {incr row} {
            if {![spare_row_free [expr {$index + $row}] $block_x [expr {$block_x + $width}]]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $block_x $index]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# Keep the place beside each page buffer's clock pin free
# The tree stage sets a page buffer's clock gate 1.5 um outside the macro's clock pin and 4 um below
# it. A spare block there pushed lane 1's gate 65 um away in legalization on the second trial, and
# the gate's wire then cost that page buffer 60 ps of its lead at FF.
proc spare_gate_keepouts {width height} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
      set driver [$net getFirstOutput]
      set clock_port [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
      if {!$clock_port && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} continue
      set pin_box [$iterm getBBox]
      set pin_x [spare_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set pin_y [spare_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set macro_box [$inst getBBox]
      set side [expr {$pin_x - [spare_um [$macro_box xMin]] < [spare_um [$macro_box xMax]] - $pin_x ? -1 : 1}]
      set x [expr {$pin_x + 1.5 * $side}]
      set y [expr {$pin_y - 4.0}]
      set first [expr {int(floor(($y - $height / 2.0) / $::spare_row_height))}]
      set last [expr {int(floor(($y + $height / 2.0) / $::spare_row_height))}]
      for {set index $first} {$index <= $last} {incr index} {
        spare_mark $index [expr {$x - $width / 2.0}] [expr {$x + $width / 2.0}]
      }
      incr count
    }
  }
  puts "spares: $count page buffer clock gate places kept free"
}

# Sample points along the free spans, every fourth row and every 2 um
proc spare_samples {} {
  set points {}
  dict for {index spans} $::spare_spans {
    if {$index % 4} continue
    set y [expr {($index + 0.5) * $::spare_row_height}]
    foreach span $spans {
      lassign $span x0 x1
      for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Split a group's cells over its rows, the widest first into the row with the least width
proc spare_layout {members rows} {
  set db [ord::get_db]
  set sized {}
  foreach {role master} $members {
    set width [expr {[spare_um [[$db findMaster ${master}_ASAP7_75t_L] getWidth]] + 2 * $::spare_site_width}]
    lappend sized [list $role $master $width]
  }
  set widths [lrepeat $rows 0.0]
  set layout [lrepeat $rows {}]
  foreach cell [lsort -real -decreasing -index 2 $sized] {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $row]} {
        set row $index
      }
    }
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
    set cells [lindex $layout $row]
    lappend cells $cell
    lset layout $row $cells
  }
  set width 0.0
  foreach row_width $widths {
    set width [expr {max($width, $row_width)}]
  }
  list $layout [expr {ceil($width / $::spare_site_width - 1e-6) * $::spare_site_width}]
}

# Place one group as a block of rows near a point, and connect it
# Every input of a logic cell and every flop's D are tied low, so that each output is known. A flop's
# clock pin is put on its clock port's net, and its scan enable on scan_en.
proc spare_group {group x y clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set members $::spare_roles
  foreach clock $clocks {
    lappend members flop_$clock $::spare_flop_master
  }
  lassign [spare_layout $members $::spare_block_rows] layout width
  set found [spare_find_block $x $y $width $::spare_block_rows]
  if {$found eq ""} {
    error "spares: no free block of $width um for group $group near ($x, $y)"
  }
  lassign $found block_x index

  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  for {set row 0} {$row < $::spare_block_rows} {incr row} {
    spare_mark [expr {$index + $row}] $block_x [expr {$block_x + $width}]
    set cell_x [expr {$block_x + $::spare_site_width}]
    set cell_y [expr {($index + $row) * $::spare_row_height}]
    foreach cell [lindex $layout $row] {
      lassign $cell role master cell_width
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] spare_${group}_$role]
      $inst setOrient [dict get $::spare_row_orient [expr {$index + $row}]]
      $inst setLocation [spare_dbu $cell_x] [spare_dbu $cell_y]
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + $cell_width}]
      if {$role eq "tie"} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match flop_* $role]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $::spare_scan_enable
        [$inst findITerm CLK] connect [spare_clock_net [string range $role 5 end]]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
  }
  incr ::spare_cells [expr {[llength $members] / 2}]
  list [expr {$block_x + $width / 2.0}] [expr {($index + $::spare_block_rows / 2.0) * $::spare_row_height}]
}

# Net of a clock port
proc spare_clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $port"
  }
  $bterm getNet
}

# Insert the spare groups
# Groups stand on every other point of a square grid of the given pitch, those whose row and column
# add up to an even number, wherever the rows reach within half a pitch of a point. The points'
# diamonds of one pitch's Manhattan radius then tile the plane. Then comes one beside each named
# unit's registers, and one at every row place still farther than the reach from a group, the
# farthest first. Every group holds a flop of clk, and the groups nearest the registers of each
# other clock a flop of that clock, until every such register has one within the reach.
proc spares_insert {pitch reach units report_file} {
  set block [ord::get_db_block]
  set ::spare_dbu [$block getDbUnitsPerMicron]
  set ::spare_macro_halo [flow_setting spare_macro_halo 2.16]
  set ::spare_block_rows [flow_setting spare_block_rows 3]
  set ::spare_site_width [spare_um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set ::spare_row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ::spare_scan_enable [scan_port_net scan_en]
  set ::spare_cells 0
  set ::spare_row_orient {}
  set ::spare_spans [spare_row_spans]
  set ::spare_taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spare_mark [expr {round([spare_um [$box yMin]] / $::spare_row_height)}] [spare_um [$box xMin]] [spare_um [$box xMax]]
  }
  spare_gate_keepouts 12.0 12.0
  set samples [spare_samples]
  set registers [spare_registers]
  puts "spares: [llength $samples] row places sampled, registers of [join [dict keys $registers] {, }]"
  set core [$block getCoreArea]

  # Take the grid points that the rows reach
  set points {}
  set names {}
  set row 0
  for {set y [expr {[spare_um [$core yMin]] + $pitch / 2.0}]} {$y < [spare_um [$core yMax]]} {set y [expr {$y + $pitch}]} {
    set column 0
    for {set x [expr {[spare_um [$core xMin]] + $pitch / 2.0}]} {$x < [spare_um [$core xMax]]} {set x [expr {$x + $pitch}]} {
      if {($row + $column) % 2 == 0 && [lindex [spare_nearest $x $y $samples] 0] <= $pitch / 2.0} {
        lappend points [list $x $y]
        lappend names "r${row}c${column}"
      }
      incr column
    }
    incr row
  }
  puts "spares: [llength $points] groups on the $pitch um grid, every other point"

  # Add a point beside each unit's registers
  foreach unit $units {
    lassign $unit label pattern
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {root flops} $registers {
      foreach flop $flops {
        if {[string match $pattern [lindex $flop 2]]} {
          set sum_x [expr {$sum_x + [lindex $flop 0]}]
          set sum_y [expr {$sum_y + [lindex $flop 1]}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "spares: no registers match $pattern"
    }
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend names $label
    puts [format "spares: group %s beside %d registers of %s" $label $count $pattern]
  }

  # Give the other clocks' registers a flop within the reach, in the nearest groups
  set flop_clocks [lrepeat [llength $points] clk]
  dict for {root list} $registers {
    if {$root eq "clk"} continue
    set chosen {}
    foreach flop $list {
      lassign $flop x y
      set covered 0
      foreach index $chosen {
        if {abs($x - [lindex $points $index 0]) + abs($y - [lindex $points $index 1]) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend chosen [lindex [spare_nearest $x $y $points] 1]
      }
    }
    foreach index [lsort -integer -unique $chosen] {
      lset flop_clocks $index [list {*}[lindex $flop_clocks $index] $root]
    }
    puts "spares: flops of $root in [llength [lsort -unique $chosen]] groups"
  }

  # Place the groups
  set file [open $report_file w]
  puts $file [format "%-10s %9s %9s %9s %9s  %s" group point_x point_y centre_x centre_y flops]
  set centres {}
  foreach point $points name $names clocks $flop_clocks {
    set centre [spare_group $name {*}$point $clocks]
    lappend centres $centre
    puts $file [format "%-10s %9.3f %9.3f %9.3f %9.3f  %s" $name {*}$point {*}$centre $clocks]
  }

  # Cover every row place, the farthest first
  set distances {}
  foreach sample $samples {
    lappend distances [lindex [spare_nearest {*}$sample $centres] 0]
  }
  set added 0
  while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $distances {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $reach} break
    set point [lindex $samples $worst_index]
    set centre [spare_group "x$added" {*}$point clk]
    lappend centres $centre
    puts $file [format "%-10s %9.3f %9.3f %9.3f %9.3f  %s" "x$added" {*}$point {*}$centre clk]
    set moved [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
    if {$moved > $reach} {
      error "spares: the group for ($point) found room only $moved um away"
    }
    set index 0
    foreach sample $samples distance $distances {
      set new [expr {abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1])}]
      if {$new < $distance} {
        lset distances $index $new
      }
      incr index
    }
    incr added
  }
  puts "spares: $added groups added where row places lay beyond $reach um"
  puts $file "groups [llength $centres] cells $::spare_cells"
  close $file
  puts "spares: [llength $centres] groups, $::spare_cells cells"
}

# Keep the spares' logic and ties as built
# Flops stay free, since the tree builder stops on a flop that is held, so a repair may size one.
proc spares_hold {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_flop_* $name]} continue
    set_dont_touch $name
    incr held
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
  puts "spares: $held cells held"
}

# Let the spares move to legal places with the padding of every cell
proc spares_release {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "spares: $count cells released to legalization"
}
