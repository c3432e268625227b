# Raw limit ECO on release 1.1's layout

source flow/platform.tcl
source flow/rules.tcl
source flow/scan.tcl
source flow/aggressors.tcl

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)
set prefix eco_raw_limit_

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set log [open $reports/eco_changes.rpt w]
puts $log "# Netlist, placement and clock changes of the raw limit ECO, in the order made"

proc log_change {args} {
  puts $::log [join $args " "]
}

# Keep the routing stage's layers, reserved tracks, trunks and padding
set_routing_layers -signal M1-M7
set trunks [rules_clock_layers]
rules_reserve_tracks
set padded_masters [rules_padding]
set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Time both modes at both corners on the start layout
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

flow_extract_for_timing $rcx_rules_file
set before [timing_figures]

# Follow every change from here in the global route, so that only the
# changed nets are routed again
global_route -start_incremental

# Index the start layout
# Registers go by their RTL name, the part of the instance name before the '$'.
# The database keeps the brackets of a name escaped.
proc plain_name {name} {
  string map {\\ ""} $name
}
proc stored_name {name} {
  string map {[ \\[ ] \\]} $name
}

set start_cells {}
set registers {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lappend fillers $inst
    continue
  }
  lappend start_cells $inst
  if {[$master isSequential] && [string first {$} [$inst getName]] > 0} {
    set name [plain_name [$inst getName]]
    dict set registers [string range $name 0 [expr {[string first {$} $name] - 1}]] $inst
  }
}
puts "eco: start layout with [llength $start_cells] cells and [llength $fillers] fill cells,\
  [dict size $registers] registers"

# Take the fill out while the ECO works
# The repair finds no room for a buffer in filled rows. Each fill cell is put
# back at the end under its own name and place, unless a new cell covers it.
set filler_records {}
foreach inst $fillers {
  lassign [$inst getLocation] x y
  lappend filler_records [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getSourceType]]
  odb::dbInst_destroy $inst
}
set fillers {}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start layout"
  }
  dict get $::registers $name
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Whether a net's combinational cone, to a depth of cells, reads a net
proc net_cone_holds {net wanted depth} {
  if {$net eq $wanted} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return 0
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
    if {[net_cone_holds [$input getNet] $wanted [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Net that a patch input reads
# A port is read behind its input buffer, so that the port keeps one load.
proc input_net {kind target} {
  set block [ord::get_db_block]
  switch -- $kind {
    port {
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL"} {
        error "eco: no port $target"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
        $bterm connect $net
      }
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set net [$iterm getNet]
          }
        }
        return $net
      }
      if {[llength $loads] > 0} {
        error "eco: port $target feeds [llength $loads] loads without an input buffer"
      }

      # Give a port that release 1.1 left unread its own input buffer, as the
      # other ports have
      set name ${::prefix}input_[string map {[ _ ] ""} $target]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      set output [odb::dbNet_create $block ${name}_y]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lappend ::new_cells $buffer
      dict set ::touched [$net getName] 1
      dict set ::touched [$output getName] 1
      log_change add cell $name BUFx2_ASAP7_75t_L
      log_change add net [$output getName]
      return $output
    }
    reset {
      # Take the first net forward from the synchronizer's output whose cone
      # also holds the raw reset port: there the test bypass joins, and the
      # core's reset fans out
      lassign [split $target ,] sync_name port_name
      set port_net [[$block findBTerm $port_name] getNet]
      set pending [list [[[register $sync_name] findITerm QN] getNet]]
      set seen {}
      for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
          if {[dict exists $seen $net]} continue
          dict set seen $net 1
          if {[net_cone_holds $net $port_net 6]} {
            puts "eco: $sync_name and $port_name give the reset on [$net getName]"
            return $net
          }
          foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set pending $next
      }
      error "eco: no reset net joins $sync_name and $port_name"
    }
    qn - d {
      set pin [expr {$kind eq "qn" ? "QN" : "D"}]
      set net [[[register $target] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $target/$pin is unconnected"
      }
      return $net
    }
  }
  error "eco: no input net for $kind"
}

# Read the change list
set file [open $::env(ECO_CHANGE)]
set changes [split [string trim [read $file]] "\n"]
close $file

# Resolve every binding before the netlist changes
# A port's old driver keeps driving the old net, and the patch drives the port
# through the output buffer where the port has one.
set bound {}
set port_inputs {}
set touched {}
set new_cells {}
foreach change $changes {
  lassign $change word
  if {$word eq "pin"} {
    lassign $change word cell pin kind target
    if {$kind in {port qn d reset} && ![dict exists $bound "$kind $target"]} {
      dict set bound "$kind $target" [input_net $kind $target]
    }
  }
  if {$word eq "drive_port"} {
    lassign $change word port net_name
    set port_net [[$block findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: port $port has no driver"
    }
    if {[is_buffer [$driver getInst]]} {
      set input [[$driver getInst] findITerm A]
      dict set port_inputs $port $input
      dict set bound "old_port $port" [$input getNet]
    } else {
      set old_net [odb::dbNet_create $block ${::prefix}old_[string map {[ _ ] ""} $port]]
      $driver disconnect
      $driver connect $old_net
      log_change reconnect [$driver getInst] [$driver getMTerm] from [$port_net getName] to [$old_net getName]
      dict set bound "old_port $port" $old_net
    }
  }
}

# Add the patch's nets and cells
# The new registers are scan flops from the start, with scan_en on the enable
# net of the nearest scan flop, which is set once they are placed.
set new_flops {}
set clocked {}
foreach change $changes {
  set fields [split $change " "]
  switch -- [lindex $fields 0] {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      log_change add net [$net getName]
    }
    cell {
      lassign $fields word name master_name
      if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [stored_name $name]]
      lappend new_cells $inst
      if {[string match SDFH* $master_name]} {
        lappend new_flops $inst
      }
      log_change add cell $name $master_name
    }
    pin {
      lassign $fields word cell pin kind target
      set inst [$block findInst [stored_name $cell]]
      set iterm [$inst findITerm $pin]
      if {$kind eq "new"} {
        set net [$block findNet $target]
      } elseif {$kind eq "clock"} {
        dict set clocked [plain_name [$inst getName]] $target
        continue
      } else {
        set net [dict get $bound "$kind $target"]
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    set_d {
      lassign $fields word target net_name
      set iterm [[register $target] findITerm D]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      dict set touched [$old getName] 1
      log_change reconnect [[register $target] getName]/D from [$old getName] to $net_name
    }
    drive_port {
      lassign $fields word port net_name
      set net [$block findNet $net_name]
      if {[dict exists $port_inputs $port]} {
        set input [dict get $port_inputs $port]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        dict set touched [$old getName] 1
        log_change reconnect [[$input getInst] getName]/A from [$old getName] to $net_name
      } else {
        set port_net [[$block findBTerm $port] getNet]
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $port_net
        odb::dbNet_destroy $net
        dict set touched [$port_net getName] 1
        log_change reconnect [[$driver getInst] getName]/[[$driver getMTerm] getName] from $net_name to [$port_net getName]
      }
    }
    replace_qn {
      lassign $fields word target net_name
      set flop [register $target]
      set old [[$flop findITerm QN] getNet]
      set net [$block findNet $net_name]

      # Keep the flop's own hold path on its output: the gates behind its D
      # pin, back to the first register, read the stored value and not the
      # new one
      set feedback {}
      set pending [list [[$flop findITerm D] getNet]]
      while {[llength $pending]} {
        set next {}
        foreach data $pending {
          set driver [$data getFirstOutput]
          if {$driver eq "NULL"} continue
          set gate [$driver getInst]
          if {[[$gate getMaster] isSequential] || [dict exists $feedback $gate]} continue
          dict set feedback $gate 1
          foreach input [$gate getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
              lappend next [$input getNet]
            }
          }
        }
        set pending $next
      }

      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || $inst in $new_cells} continue
        if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $feedback $inst]} continue
        if {[is_buffer $inst]} {
          error "eco: $target/QN feeds buffer [$inst getName], whose loads can not be told apart"
        }
        $iterm disconnect
        $iterm connect $net
        log_change reconnect [$inst getName]/[[$iterm getMTerm] getName] from [$old getName] to $net_name
      }
      dict set touched [$old getName] 1
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them scan flops"
write_db $results/eco_1_netlist.odb

# Find where each new cell should go
# A cell starts at the mean place of the start cells and ports on its nets,
# and cells with no such neighbor are then pulled to the mean of their new
# neighbors. Nets of more than 24 pins are left out, because they reach
# across the block.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set anchors {}
set neighbors {}
foreach inst $new_cells {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 24} continue
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$other_inst in $new_cells} {
        lappend others $other_inst
        continue
      }
      lassign [cell_center $other_inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    dict set anchors $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  dict set neighbors $inst [lsort -unique $others]
}
set targets {}
foreach inst $new_cells {
  if {[dict exists $anchors $inst]} {
    dict set targets $inst [lrange [dict get $anchors $inst] 0 1]
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set next $targets
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    if {[dict exists $anchors $inst]} {
      lassign [dict get $anchors $inst] x y count
      set sum_x [expr {$count * $x}]
      set sum_y [expr {$count * $y}]
      set weight $count
    }
    foreach other [dict get $neighbors $inst] {
      if {![dict exists $targets $other]} continue
      lassign [dict get $targets $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set weight [expr {$weight + 1}]
    }
    if {$weight > 0} {
      dict set next $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
  set targets $next
}
foreach inst $new_cells {
  if {![dict exists $targets $inst]} {
    error "eco: [$inst getName] has no placed neighbor"
  }
}

# Map the rows
# Rows are cut around the macros, so each row height holds several row
# segments. Each height keeps its segments, the spans taken by start cells,
# macros and blockages, each padded cell with its site of padding on either
# side, and the fill cells in it. Spans are in sites from the die's left edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set levels {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set first [expr {$x / $site_width}]
  dict lappend levels $y [list $first [expr {$first + [$row getSiteCount]}] [$row getOrient]]
}
set level_y [lsort -integer [dict keys $levels]]
set level_count [llength $level_y]
array set taken {}
array set new_spans {}
set level_index {}
for {set level 0} {$level < $level_count} {incr level} {
  dict set level_index [lindex $level_y $level] $level
  set taken($level) {}
  set new_spans($level) {}
}

proc mark_box {box pad} {
  set low [expr {int(floor(double([$box xMin]) / $::site_width)) - $pad}]
  set high [expr {int(ceil(double([$box xMax]) / $::site_width)) + $pad}]
  for {set level 0} {$level < $::level_count} {incr level} {
    set y [lindex $::level_y $level]
    if {$y + $::row_height <= [$box yMin] || $y >= [$box yMax]} continue
    lappend ::taken($level) [list $low $high]
  }
}

foreach inst $start_cells {
  set master_name [[$inst getMaster] getName]
  mark_box [$inst getBBox] [expr {$master_name in $padded_masters ? 1 : 0}]
}
foreach blockage [$block getBlockages] {
  mark_box [$blockage getBBox] 0
}
for {set level 0} {$level < $level_count} {incr level} {
  set taken($level) [lsort -integer -index 0 $taken($level)]
}

# Keep cells with M2 shapes off the supply stacks and jumpers, whose M2 and
# M2 to M3 vias lie between the rails, as the placement check does
array set blocked_m2 {}
for {set level 0} {$level < $level_count} {incr level} {
  set blocked_m2($level) {}
}
set supply_m2 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layers {}
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {$via ne "NULL"} {
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        if {$layers ne {M2 M3}} continue
      } else {
        if {[[$sbox getTechLayer] getName] ne "M2" || [$sbox getWireShapeType] eq "FOLLOWPIN"} continue
      }
      set low [expr {int(floor(double([$sbox xMin]) / $site_width))}]
      set high [expr {int(ceil(double([$sbox xMax]) / $site_width))}]
      for {set level 0} {$level < $level_count} {incr level} {
        set y [lindex $level_y $level]
        if {$y + $row_height <= [$sbox yMin] || $y >= [$sbox yMax]} continue
        lappend blocked_m2($level) [list $low $high]
      }
      incr supply_m2
    }
  }
}
puts "eco: $supply_m2 supply shapes on M2 keep cells with M2 shapes away"

proc uses_m2 {master} {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  return 0
}

# Find the nearest free span of a row height for a cell of width sites
proc free_site {level want width pad m2} {
  set best ""
  set best_orient ""
  set spans $::taken($level)
  if {$m2} {
    set spans [lsort -integer -index 0 [concat $spans $::blocked_m2($level)]]
  }
  foreach segment [dict get $::levels [lindex $::level_y $level]] {
    lassign $segment segment_low segment_high orient
    set start $segment_low
    foreach span [concat $spans [list [list $segment_high $segment_high]]] {
      lassign $span low high
      if {$high <= $start} continue
      set low [expr {min($low, $segment_high)}]
      set first [expr {$start + $pad}]
      set last [expr {$low - $width - $pad}]
      if {$first <= $last} {
        set site [expr {min(max($want, $first), $last)}]
        if {$best eq "" || abs($site - $want) < abs($best - $want)} {
          set best $site
          set best_orient $orient
        }
      }
      set start [expr {max($start, $high)}]
      if {$start >= $segment_high} break
    }
  }
  list $best $best_orient
}

# Give back the sites of a new cell before it is placed again
set placed_spans {}
proc unplace_cell {inst} {
  if {![dict exists $::placed_spans $inst]} return
  lassign [dict get $::placed_spans $inst] level padded footprint
  set index [lsearch -exact $::taken($level) $padded]
  set ::taken($level) [lreplace $::taken($level) $index $index]
  set index [lsearch -exact $::new_spans($level) $footprint]
  set ::new_spans($level) [lreplace $::new_spans($level) $index $index]
  dict unset ::placed_spans $inst
}

proc place_cell {inst target} {
  unplace_cell $inst
  lassign $target x y
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $::site_width}]
  set pad [expr {[$master getName] in $::padded_masters ? 1 : 0}]
  set m2 [uses_m2 $master]
  set best ""
  set best_cost ""
  set center [expr {int(round(($y - [lindex $::level_y 0] - $::row_height / 2.0) / $::row_height))}]
  for {set distance 0} {$distance < $::level_count} {incr distance} {
    if {$best_cost ne "" && ($distance - 1) * $::row_height > $best_cost} break
    foreach level [lsort -unique [list [expr {$center - $distance}] [expr {$center + $distance}]]] {
      if {$level < 0 || $level >= $::level_count} continue
      set want [expr {int(round($x / $::site_width - $width / 2.0))}]
      lassign [free_site $level $want $width $pad $m2] site orient
      if {$site eq ""} continue
      set cell_x [expr {$site * $::site_width}]
      set cell_y [lindex $::level_y $level]
      set cost [expr {abs($cell_x + $width * $::site_width / 2.0 - $x) + abs($cell_y + $::row_height / 2.0 - $y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $level $site $cell_x $cell_y $orient]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site for [$inst getName]"
  }
  lassign $best level site cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus PLACED
  lappend ::taken($level) [list [expr {$site - $pad}] [expr {$site + $width + $pad}]]
  set ::taken($level) [lsort -integer -index 0 $::taken($level)]

  lappend ::new_spans($level) [list $site [expr {$site + $width}]]
  dict set ::placed_spans $inst [list $level [list [expr {$site - $pad}] [expr {$site + $width + $pad}]] \
    [list $site [expr {$site + $width}]]]
  log_change place [$inst getName] at [format "%.3f %.3f" [expr {double($cell_x) / $::dbu}] [expr {double($cell_y) / $::dbu}]] \
    [format "(%.2f um from its target)" [expr {$best_cost / $::dbu}]]
  return [expr {$best_cost / $::dbu}]
}

# Place the new cells, those held by most start cells first
set order {}
foreach inst $new_cells {
  set count [expr {[dict exists $anchors $inst] ? [lindex [dict get $anchors $inst] 2] : 0}]
  lappend order [list $inst $count]
}
set displacement 0.0
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set inst [lindex $entry 0]
  set displacement [expr {max($displacement, [place_cell $inst [dict get $targets $inst]])}]
}
puts [format "eco: %d cells placed, at most %.2f um from their targets" [llength $new_cells] $displacement]
write_db $results/eco_2_place.odb

# Clock domain of each scan flop, from its clock pin back to a port
proc flop_root {inst} {
  scan_clock_root [$inst findITerm CLK]
}

# Hang each new flop on the nearest free-running leaf of its clock
# A leaf is a clock net named by the tree builder that drives flops and no
# page buffer, and comes from the port through buffers alone. The tree
# builder filled each leaf to about 21 sinks, so a leaf may end at most three
# sinks above the fullest leaf of its clock, and takes at most four new ones,
# so that no leaf's delay moves much for the sinks it has.
set leaf_new_limit 4
set leaf_over_fullest 3
set leaves {}
set fullest {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clknet_leaf_[0-9]+_(clk|hclk)$} $name -> root]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
  }
  if {$macro} continue
  lassign [cell_center [$driver getInst]] x y
  dict lappend leaves $root [list $net $x $y $sinks 0]
  if {![dict exists $fullest $root] || $sinks > [dict get $fullest $root]} {
    dict set fullest $root $sinks
  }
}
# Leave out the small leaves, which the tree builder may have timed apart
# from the rest, such as those next to the page buffers' early branches
dict for {root list} $leaves {
  set kept {}
  foreach leaf $list {
    if {[lindex $leaf 3] * 2 >= [dict get $fullest $root]} {
      lappend kept $leaf
    } else {
      puts "eco: leaf [[lindex $leaf 0] getName] with [lindex $leaf 3] sinks takes no new flop"
    }
  }
  dict set leaves $root $kept
}

proc hang_on_leaf {inst root} {
  set best ""
  set best_distance ""
  set index 0
  set chosen -1
  foreach leaf [dict get $::leaves $root] {
    lassign $leaf net x y sinks added
    lassign [cell_center $inst] cell_x cell_y
    set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
    if {$sinks >= [dict get $::fullest $root] + $::leaf_over_fullest || $added >= $::leaf_new_limit} {
      incr index
      continue
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set chosen $index
    }
    incr index
  }
  if {$best eq ""} {
    foreach leaf [dict get $::leaves $root] {
      puts "eco: leaf [[lindex $leaf 0] getName] sinks [lindex $leaf 3] new [lindex $leaf 4]"
    }
    error "eco: no leaf of $root can take [$inst getName]"
  }
  set leaf [lindex [dict get $::leaves $root] $chosen]
  lset leaf 3 [expr {[lindex $leaf 3] + 1}]
  lset leaf 4 [expr {[lindex $leaf 4] + 1}]
  set list [dict get $::leaves $root]
  lset list $chosen $leaf
  dict set ::leaves $root $list
  [$inst findITerm CLK] connect $best
  dict set ::touched [$best getName] 1
  dict lappend ::leaf_changes [$best getName] [$inst getName]
  log_change hang [$inst getName]/CLK on [$best getName] [format "(%.1f um from its buffer)" [expr {$best_distance / $::dbu}]]
}
set leaf_changes {}
dict for {name root} $clocked {
  hang_on_leaf [$block findInst [stored_name $name]] $root
}

# Put scan_en on each new flop from the nearest start scan flop
set start_flops {}
foreach inst $start_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [cell_center $inst] x y
    lappend start_flops [list $inst $x $y]
  }
}
proc nearest_start_flop {inst {root ""}} {
  lassign [cell_center $inst] x y
  set best ""
  set best_distance ""
  foreach entry $::start_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    if {$root ne "" && [flop_root $other] ne $root} continue
    set best $other
    set best_distance $distance
  }
  return $best
}
foreach inst $new_flops {
  set enable [[[nearest_start_flop $inst] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

# Read the chains of the start layout
# The order comes from the chain report of release 1.1, each flop with its clock.
set file [open $::env(ECO_CHAINS)]
set chains {}
set chain -1
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chains $chain {}
    continue
  }
  if {[regexp {^\s+[0-9]+\s+flop\s+(\S+)\s+[01]\s+(\S+)} $line -> root name]} {
    dict lappend chains $chain [list $name $root]
  } elseif {[regexp {^\s+-\s+lockup\s+(\S+)\s+-\s+(\S+)\s+(\S+)} $line -> root latch gate]} {
    dict lappend chains $chain [list "lockup $latch $gate" $root]
  }
}
close $file
if {[dict size $chains] != 8} {
  error "eco: the chain report holds [dict size $chains] chains, not 8"
}

# Share the new flops among the chains, so that the lengths still differ by
# one flop at most. Chain 0 holds the hclk flops of the start layout, and
# takes new hclk flops into that part. The other hclk flops open chains 1 and
# 2, each behind a lockup latch into clk.
set hclk_flops {}
set clk_flops {}
foreach inst $new_flops {
  if {[dict get $clocked [plain_name [$inst getName]]] eq "hclk"} {
    lappend hclk_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
set lengths {}
set total [llength $new_flops]
dict for {chain members} $chains {
  set flops [llength [lsearch -all -not -glob -index 0 $members "lockup *"]]
  dict set lengths $chain $flops
  incr total $flops
}
set shares {}
dict for {chain length} $lengths {
  lappend shares [list $chain $length]
}
set target_lengths {}
set index 0
foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $shares]] {
  lassign $entry chain length
  dict set target_lengths $chain [expr {$total / 8 + ($index < $total % 8 ? 1 : 0)}]
  incr index
}
set quota {}
dict for {chain length} $lengths {
  dict set quota $chain [expr {[dict get $target_lengths $chain] - $length}]
}

# Order each clock's new flops by module, then along a serpentine
proc module_of {inst} {
  set name [plain_name [$inst getName]]
  regsub {\.[^.]*$} [string range $name 0 [expr {[string first {$} $name] - 1}]] {} module
  regsub {\[[0-9]+\]$} $module {} module
  return $module
}
proc serpentine_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [module_of $inst] $inst
  }
  set order {}
  dict for {module members} $groups {
    set entries {}
    foreach inst $members {
      lassign [cell_center $inst] x y
      lappend entries [list $inst $x $y]
    }
    foreach entry [scan_serpentine $entries [expr {4 * $::row_height}]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}
set hclk_order [serpentine_order $hclk_flops]
set clk_order [serpentine_order $clk_flops]

set head_groups {}
set inserts {}
set take [dict get $quota 0]
dict set inserts 0 [list [lrange $hclk_order 0 [expr {$take - 1}]]]
set hclk_order [lrange $hclk_order $take end]
foreach chain {1 2 3 4 5 6 7} {
  set take [dict get $quota $chain]
  if {[llength $hclk_order] > 0} {
    set count [expr {min($take, [llength $hclk_order])}]
    dict set head_groups $chain [lrange $hclk_order 0 [expr {$count - 1}]]
    set hclk_order [lrange $hclk_order $count end]
    incr take -$count
  }
  if {$take > 0} {
    dict set inserts $chain [list [lrange $clk_order 0 [expr {$take - 1}]]]
    set clk_order [lrange $clk_order $take end]
  }
}
if {[llength $hclk_order] || [llength $clk_order]} {
  error "eco: [expr {[llength $hclk_order] + [llength $clk_order]}] new flops left over after the chains"
}

# Split a chain's share by module, so that each part goes in near its flops
proc split_by_module {flops} {
  set parts {}
  foreach inst $flops {
    dict lappend parts [module_of $inst] $inst
  }
  dict values $parts
}

# Connect a scan input to a net, logging the change
proc connect_scan {inst net} {
  set iterm [$inst findITerm SI]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  log_change scan [$inst getName]/SI from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]
}

# Stitch the chains
set lockups 0
set new_chains $chains
dict for {chain groups} $inserts {
  foreach part [concat {*}[lmap group $groups {split_by_module $group}]] {
    set root [dict get $clocked [plain_name [[lindex $part 0] getName]]]
    lassign [cell_center [lindex $part 0]] x y
    set members [dict get $new_chains $chain]

    # Take the chain flop of the same clock nearest the part, whose successor
    # has that clock too. A synchronizer's first stage must keep its second
    # stage as its only load, so no part goes in behind one.
    set best -1
    set best_distance ""
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      lassign [lindex $members $k] name member_root
      if {$member_root ne $root || [lindex $members [expr {$k + 1}] 1] ne $root} continue
      if {[string match "lockup *" $name] || [string match "lockup *" [lindex $members [expr {$k + 1}] 0]]} continue
      if {[string match *stage1* $name]} continue
      lassign [cell_center [$block findInst [stored_name $name]]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "eco: chain $chain has no place for [llength $part] $root flops"
    }
    set previous [$block findInst [stored_name [lindex $members $best 0]]]
    set following [$block findInst [stored_name [lindex $members [expr {$best + 1}] 0]]]
    set source [[$previous findITerm QN] getNet]
    set entries {}
    foreach inst $part {
      connect_scan $inst $source
      set source [[$inst findITerm QN] getNet]
      lappend entries [list [plain_name [$inst getName]] $root]
    }
    connect_scan $following $source
    set members [linsert $members [expr {$best + 1}] {*}$entries]
    dict set new_chains $chain $members
    puts "eco: chain $chain takes [llength $part] flops after [$previous getName]"
  }
}

# Open chains with new hclk flops, then a lockup latch into clk
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
dict for {chain part} $head_groups {
  set members [dict get $new_chains $chain]
  set first [$block findInst [stored_name [lindex $members 0 0]]]
  set source [[$first findITerm SI] getNet]
  set entries {}
  foreach inst $part {
    connect_scan $inst $source
    set source [[$inst findITerm QN] getNet]
    lappend entries [list [plain_name [$inst getName]] hclk]
  }
  set last [lindex $part end]
  set latch_name "scan_lockup_${chain}_eco"
  set gate_name "scan_gate_${chain}_eco"
  set latch [odb::dbInst_create $block $latch_master $latch_name]
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  lappend new_cells $latch $gate
  log_change add cell $latch_name DLLx1_ASAP7_75t_L
  log_change add cell $gate_name AND2x2_ASAP7_75t_L
  set latch_net [odb::dbNet_create $block ${latch_name}_q]
  set gate_net [odb::dbNet_create $block ${gate_name}_y]
  [$latch findITerm D] connect $source
  [$latch findITerm Q] connect $latch_net
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  [$gate findITerm Y] connect $gate_net
  foreach net [list $source $latch_net $gate_net [[$last findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  connect_scan $first $gate_net
  lassign [cell_center $last] x y
  place_cell $latch [list $x $y]
  place_cell $gate [list $x $y]
  hang_on_leaf $latch hclk
  incr lockups
  dict set new_chains $chain [concat $entries [list [list "lockup $latch_name $gate_name" hclk]] $members]
  puts "eco: chain $chain opens with [llength $part] hclk flops and a lockup latch"
}

# Write the chain report of the ECO layout
set file [open $reports/scan_chains.txt w]
puts $file "# Scan chains of [$block getName] in shift order, from scan_in to scan_out"
puts $file "# Each flop holds the bit shifted in, inverted where the column inverted is 1 (SDFH has QN only)"
puts $file "# columns: position kind clock inverted instance"
set chain_lengths {}
dict for {chain members} $new_chains {
  set flops 0
  set latches 0
  set lines {}
  set previous_root ""
  foreach member $members {
    lassign $member name root
    if {[string match "lockup *" $name]} {
      lappend lines [format "  %-5s %-7s %-5s %-3s %s %s" - lockup $root - [lindex $name 1] [lindex $name 2]]
      incr latches
      continue
    }
    incr flops
    lappend lines [format "  %-5d %-7s %-5s %-3d %s" $flops flop $root [expr {($flops - 1) % 2}] $name]
  }
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockup $latches scan_out_inverted [expr {$flops % 2}]"
  puts $file [join $lines "\n"]
  lappend chain_lengths $flops
}
close $file
puts "eco: chains of [join $chain_lengths { }] flops, $lockups lockup latches added"

file delete $reports/eco_placement.rpt
check_placement -verbose -report_file_name $reports/eco_placement.rpt
write_db $results/eco_3_scan_clock.odb

# Read the constraints again, so that their pin lists take in the new
# registers, such as the crossing's dst_word bits
foreach mode {func shift} {
  set_mode $mode
  read_sdc constraints/$mode.sdc
}
set_mode func

# Route the changed nets
# Their old wires are taken off, and the router draws them again in the
# space that the start layout left, with its reserved tracks and trunks.
proc reroute {touched_nets congestion_report} {
  global_route -end_incremental -congestion_report_file $congestion_report
  set block [ord::get_db_block]
  set count 0
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 1
  return $count
}

set routed [reroute [dict keys $touched] $reports/eco_congestion.rpt]
puts "eco: $routed changed nets routed"
write_db $results/eco_4_route.odb

# Repair timing on the changed nets alone
# Every start cell and every net that the ECO left alone is held as it is,
# so the repair can only add buffers on new and changed nets. Each buffer is
# then moved onto free sites near the place the repair gave it.
proc hold_start_layout {hold} {
  foreach inst $::start_cells {
    $inst setDoNotTouch $hold
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [dict exists $::retimed [$net getName]]} continue
    $net setDoNotTouch $hold
  }
}

# The data nets into the sinks of a leaf that took new flops are left to the
# repair too, because the leaf's own delay moved with its new load
set retimed {}
foreach leaf [dict keys $leaf_changes] {
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    foreach pin {D SI} {
      set data [[$iterm getInst] findITerm $pin]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        dict set retimed [[$data getNet] getName] 1
      }
    }
  }
}

proc place_repair_cells {} {
  set placed 0
  set known {}
  foreach inst [concat $::start_cells $::new_cells] {
    dict set known $inst 1
  }

  # Place again the new cells that the repair resized
  foreach inst $::new_cells {
    lassign [dict get $::placed_spans $inst] level padded footprint
    set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
    if {[lindex $footprint 1] - [lindex $footprint 0] == $width} continue
    log_change resize [$inst getName] to [[$inst getMaster] getName]
    place_cell $inst [cell_center $inst]
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known $inst] || [[$inst getMaster] isFiller]} continue
    lappend ::new_cells $inst
    lappend ::repair_cells $inst
    log_change add cell [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
    place_cell $inst [cell_center $inst]
    incr placed
  }
  return $placed
}

set repair_cells {}
set hold_target 10
set hold_margin 12
flow_extract_for_timing $rcx_rules_file
set routed_figures [timing_figures]
hold_start_layout 1
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
hold_start_layout 0
set repaired [place_repair_cells]
puts "eco: $repaired repair cells placed"
set routed [reroute [dict keys $touched] $reports/eco_congestion.rpt]
write_db $results/eco_5_repair.odb

# Repair hold with the reserved tracks filled
# As in release 1.1's routing ECO, the chip's bus wires on every reserved
# track are put in while the layout is extracted, their coupling doubled on
# late paths and cancelled on early ones.
set filled_late_factor 2.0
set filled_early_factor 0.0
set filled_hold_margin 4
set filled_spef $results/eco_filled.spef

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

proc worst_hold {} {
  set worst {}
  foreach scene $::scenes {
    lappend worst [lindex [scene_slack $scene min] 0]
  }
  tcl::mathfunc::min {*}$worst
}

read_filled_parasitics
set filled_before [timing_figures]
if {[worst_hold] < $filled_hold_margin} {
  hold_start_layout 1
  global_route -start_incremental
  repair_timing -hold -hold_margin $filled_hold_margin
  hold_start_layout 0
  set repaired [place_repair_cells]
  puts "eco: $repaired repair cells placed for hold with the reserved tracks filled"
  reroute [dict keys $touched] $reports/eco_filled_congestion.rpt
}
write_db $results/eco_6_filled.odb

# Put the fill back where no new cell lies
set fillers_removed 0
set fillers_restored 0
foreach record $filler_records {
  lassign $record name master_name x y orient source
  set master [$db findMaster $master_name]
  set level [dict get $level_index $y]
  set low [expr {$x / $site_width}]
  set high [expr {$low + [$master getWidth] / $site_width}]
  set covered 0
  foreach span $new_spans($level) {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      set covered 1
      break
    }
  }
  if {$covered} {
    log_change remove fill $name
    incr fillers_removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
  incr fillers_restored
}
puts "eco: $fillers_restored fill cells put back in place, $fillers_removed under new cells taken out"

# Fill the gaps that the new cells left
set filler_list {}
foreach master [lsearch -all -inline $filler_masters FILLER*] {
  lappend filler_list $master [regsub {_L$} $master _SL]
}
set cells_before_fill [llength [$block getInsts]]
filler_placement $filler_list
set fillers_added [expr {[llength [$block getInsts]] - $cells_before_fill}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: $fillers_added fill cells put back"

# Check the layout and write it
file delete $reports/eco_placement.rpt
check_placement -verbose -report_file_name $reports/eco_placement.rpt
drt::check_drc -output_file $reports/eco_check_drc.rpt
set file [open $reports/eco_check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
write_db $results/final.odb
write_def $results/final.def
set physical [concat [lsearch -all -inline $filler_masters FILLER*] \
  [lmap master [lsearch -all -inline $filler_masters FILLER*] {regsub {_L$} $master _SL}] [list $tap_master]]
write_verilog -remove_cells $physical $results/final.v

# Time the ECO layout
flow_extract_for_timing $rcx_rules_file
set after [timing_figures]
read_filled_parasitics
set filled_after [timing_figures]

# Count the cells that the ECO added, and the nets that it routed again
set added_logic 0
set added_flops 0
set added_repair [llength $repair_cells]
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr added_flops
  } elseif {$inst ni $repair_cells} {
    incr added_logic
  }
}
close $log

set file [open $reports/eco.rpt w]
puts $file "Raw limit ECO on [file tail $::env(ECO_START)]"
puts $file ""
puts $file "Cells added: [llength $new_cells] ($added_flops scan flops, $added_logic logic cells and lockups,\
  $added_repair repair buffers)"
puts $file "Start cells moved or removed: 0"
puts $file "Fill cells taken out: $fillers_removed, put back: $fillers_added"
puts $file "Nets routed again: [dict size $touched]"
puts $file "check_drc: $violations violations"
puts $file ""
puts $file "Slack on extracted parasitics, in ps"
puts $file [format "%-6s %-6s %-6s %11s %11s %11s %11s" mode corner check "start" "routed" "final" "final TNS"]
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach side {max min} check {setup hold} {
    lassign [dict get $before $scene $side] worst_before
    lassign [dict get $routed_figures $scene $side] worst_routed
    lassign [dict get $after $scene $side] worst_after tns_after
    puts $file [format "%-6s %-6s %-6s %11.1f %11.1f %11.1f %11.1f" $mode $corner $check \
      $worst_before $worst_routed $worst_after $tns_after]
  }
}
puts $file "\nWith the reserved tracks filled, coupling x$filled_late_factor late and x$filled_early_factor early"
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach side {max min} check {setup hold} {
    lassign [dict get $filled_before $scene $side] worst_before
    lassign [dict get $filled_after $scene $side] worst_after tns_after
    puts $file [format "%-6s %-6s %-6s %11.1f %11.1f %11.1f" $mode $corner $check $worst_before $worst_after $tns_after]
  }
}
close $file
puts "eco: [llength $new_cells] cells added, [dict size $touched] nets routed again, $violations violations"

# Report the worst paths through the new logic
foreach scene {func_slow shift_slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/eco_paths.rpt
}
foreach scene {func_fast shift_fast} {
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $reports/eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_paths.rpt

if {$violations} {
  error "eco: $violations routing violations, see $reports/eco_check_drc.rpt"
}
