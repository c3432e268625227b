# Scan chains in clock tree order

# Tell buffers and inverters apart by their first Liberty view
proc scan_repeater_kind {inst} {
  set master_name [[$inst getMaster] getName]
  if {![info exists ::scan_repeater_kinds($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set kind ""
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    set ::scan_repeater_kinds($master_name) $kind
  }
  return $::scan_repeater_kinds($master_name)
}

# Trace a clock pin back to its port, through repeaters and clock gates
# With both corners loaded a cell has two Liberty views, so repeaters are told
# apart here by the first.
proc scan_tree_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next "NULL"
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm CLK]
    } elseif {[scan_repeater_kind $inst] ne ""} {
      set next [scan_repeater_input $inst]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Remove ties and repeaters that drive nothing any more, back from a net
proc scan_tree_remove_dead_drivers {net} {
  set removed 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTermCount] > 0} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[scan_repeater_kind $inst] eq "" && ![string match TIE* [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Find the signal input of a repeater
proc scan_repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Count the loads of a net, output ports included
proc scan_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Follow a scan pin back through buffers that drive nothing else, such as hold
# buffers, and return the first pin of that path and the net that feeds it
proc scan_link_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [scan_load_count $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [scan_repeater_kind [$driver getInst]] ne "buffer"} break
    set input [scan_repeater_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set pin $input
    set net [$input getNet]
  }
  list $pin $net
}

# Follow a net back through every buffer and inverter to the net that feeds them
proc scan_feed_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {[scan_repeater_kind [$driver getInst]] eq ""} break
    set input [scan_repeater_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

# Find the scan flop or port that feeds a scan input, through a lockup latch
proc scan_predecessor {iterm} {
  set net [scan_feed_net [$iterm getNet]]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  if {[string match scan_gate_* [$inst getName]]} {
    set latch_driver [[scan_feed_net [[$inst findITerm A] getNet]] getFirstOutput]
    if {$latch_driver ne "NULL"} {
      return [scan_predecessor [[$latch_driver getInst] findITerm D]]
    }
  }
  return ""
}

# Count the chain links between flops and those that join two clock leaf nets
proc scan_leaf_links {flops} {
  set block [ord::get_db_block]
  set links 0
  set across 0
  set length 0
  set longest 0
  foreach name [dict keys $flops] {
    set previous [scan_predecessor [[$block findInst $name] findITerm SI]]
    if {![dict exists $flops $previous]} continue
    lassign [dict get $flops $name] root leaf x y
    lassign [dict get $flops $previous] previous_root previous_leaf previous_x previous_y
    set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    incr links
    incr length $distance
    set longest [expr {max($longest, $distance)}]
    if {$leaf ne $previous_leaf} {
      incr across
    }
  }
  list $links $across $length $longest
}

# Give a new chain net a name that no standing net has
proc scan_free_net_name {name} {
  set block [ord::get_db_block]
  set free $name
  for {set k 1} {[$block findNet $free] ne "NULL"} {incr k} {
    set free ${name}_$k
  }
  return $free
}

# Connect a pin to a net, with a dont-touch instance released for the change
proc scan_reconnect {pin net} {
  set inst "NULL"
  if {[string match *dbITerm* $pin]} {
    set inst [$pin getInst]
  }
  set locked [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
  if {$locked} {
    $inst setDoNotTouch 0
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  if {$locked} {
    $inst setDoNotTouch 1
  }
}

# Rename a lockup latch and its gate, with the nets named after them
proc scan_rename_lockup {latch gate latch_name gate_name} {
  set block [ord::get_db_block]
  foreach {inst name pin suffix} [list $latch $latch_name Q _q $gate $gate_name Y _y] {
    set old_name [$inst getName]
    if {$old_name eq $name} continue
    if {[$block findInst $name] ne "NULL"} {
      error "scan_restitch_by_tree: instance $name already exists"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getName] eq "$old_name$suffix"} {
      $net rename [scan_free_net_name $name$suffix]
    }
    $inst rename $name
  }
}

# Order leaf nets by a walk of the tree, depth first, so that leaves under one
# buffer follow each other. Among siblings the walk goes to the nearest subtree
# next. Each stop is {net x y}.
proc scan_tree_walk {stops} {
  set block [ord::get_db_block]
  set parents {}
  set places {}
  set roots {}
  foreach stop $stops {
    lassign $stop net_name x y
    dict set places $net_name [list $x $y 1]
    set net [$block findNet $net_name]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      set next "NULL"
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[scan_repeater_kind $inst] ne ""} {
          set next [[scan_repeater_input $inst] getNet]
        }
      }
      if {$next eq "NULL"} {
        dict set roots [$net getName] 1
        break
      }
      set known [dict exists $parents [$net getName]]
      dict set parents [$net getName] [$next getName]
      if {$known} break
      set net $next
    }
  }

  # Children of each net, and the centroid of each subtree's leaves
  set children {}
  dict for {child parent} $parents {
    dict lappend children $parent $child
  }
  dict for {leaf place} $places {
    set net $leaf
    lassign $place x y
    while {[dict exists $parents $net]} {
      set net [dict get $parents $net]
      if {[dict exists $places $net]} {
        lassign [dict get $places $net] sum_x sum_y count
        dict set places $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      } else {
        dict set places $net [list $x $y 1]
      }
    }
  }
  set leaves [lmap stop $stops {lindex $stop 0}]

  # Walk each root's tree, nearest subtree first
  set order {}
  set last_x 0.0
  set last_y 0.0
  foreach root [lsort [dict keys $roots]] {
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net in $leaves && ![dict exists $children $net]} {
        lappend order $net
        lassign [dict get $places $net] last_x last_y
        continue
      }
      if {$net in $leaves} {
        lappend order $net
      }
      set left [expr {[dict exists $children $net] ? [dict get $children $net] : {}}]
      set ranked {}
      set at_x $last_x
      set at_y $last_y
      while {[llength $left]} {
        set best ""
        foreach child $left {
          lassign [dict get $places $child] sum_x sum_y count
          set distance [expr {abs($sum_x / $count - $at_x) + abs($sum_y / $count - $at_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
          }
        }
        lassign $best distance child at_x at_y
        lappend ranked $child
        set left [lsearch -all -inline -not -exact $left $child]
      }
      lappend pending {*}[lreverse $ranked]
    }
  }
  set missing [llength [lmap leaf $leaves {expr {$leaf in $order ? [continue] : $leaf}}]]
  if {$missing} {
    error "scan_tree_walk: $missing leaf nets not reached from a clock root"
  }
  return [lmap net $order {lindex [lsearch -inline -index 0 $stops $net]}]
}

# Re-stitch the chains so that the flops of one clock leaf net are consecutive
proc scan_restitch_by_tree {report} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Count the chains by their scan inputs
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
      incr chain_count
    }
  }
  if {$chain_count == 0} {
    error "scan_restitch_by_tree: no scan_in ports"
  }

  # Collect scan flops with their clock domain, leaf net and place
  set flops {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set root [scan_tree_clock_root $clock_pin]
    if {$root eq ""} {
      error "scan_restitch_by_tree: [$inst getName] has no clock from a port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [[$clock_pin getNet] getName]
    dict set flops [$inst getName] [list $root $leaf $x $y]
    dict set domains $root $leaf [$inst getName] [list $x $y]
  }
  set total [dict size $flops]
  if {$total < $chain_count} {
    error "scan_restitch_by_tree: only $total scan flops"
  }
  foreach root [dict keys $domains] {
    set count 0
    dict for {leaf members} [dict get $domains $root] {
      incr count [dict size $members]
    }
    puts "scan_restitch_by_tree: $root has $count flops on [dict size [dict get $domains $root]] leaf nets"
  }

  # Measure the chains as the placement stitched them
  set before [scan_leaf_links $flops]
  puts "scan_restitch_by_tree: before, [lindex $before 1] of [lindex $before 0] links join two leaf nets"

  # Order the leaf nets of each domain by a walk of the tree, the smallest
  # domain first, and the flops of each leaf along a serpentine of their own
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set strip_height [expr {max(2000, int(2 * sqrt($core_area / $total)))}]
  set sizes {}
  dict for {root leaves} $domains {
    set count 0
    dict for {leaf members} $leaves {
      incr count [dict size $members]
    }
    lappend sizes [list $root $count]
  }
  set order {}
  set last_x ""
  set last_y ""
  foreach entry [lsort -integer -index 1 $sizes] {
    set root [lindex $entry 0]
    set stops {}
    dict for {leaf members} [dict get $domains $root] {
      set sum_x 0
      set sum_y 0
      dict for {name place} $members {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      set count [dict size $members]
      lappend stops [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach stop [scan_tree_walk $stops] {
      set leaf [lindex $stop 0]
      set members {}
      dict for {name place} [dict get $domains $root $leaf] {
        lappend members [list $name {*}$place]
      }
      set run [scan_serpentine $members $strip_height]

      # Enter the leaf from the end nearer the flop before it
      if {$last_x ne "" && [llength $run] > 1} {
        lassign [lindex $run 0] name first_x first_y
        lassign [lindex $run end] name end_x end_y
        if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
          set run [lreverse $run]
        }
      }
      foreach member $run {
        lappend order [list [lindex $member 0] $root]
      }
      lassign [lindex $run end] name last_x last_y
    }
  }

  # Keep synchronizer first stages off the clock changes
  # A lockup latch after a first stage would be a second load of it. The nearest earlier flop of
  # the same clock that is no first stage takes its place.
  set swapped 0
  for {set k 0} {$k < [llength $order] - 1} {incr k} {
    lassign [lindex $order $k] name root
    if {![string match *stage1* $name] || [lindex $order [expr {$k + 1}] 1] eq $root} continue
    set j [expr {$k - 1}]
    while {$j >= 0 && ([string match *stage1* [lindex $order $j 0]] || [lindex $order $j 1] ne $root)} {
      incr j -1
    }
    if {$j < 0} {
      error "scan_restitch_by_tree: no flop of $root to put in place of $name before a clock change"
    }
    set other [lindex $order $j]
    lset order $j [lindex $order $k]
    lset order $k $other
    incr swapped
  }
  if {$swapped} {
    puts "scan_restitch_by_tree: $swapped synchronizer first stages moved off clock changes"
  }

  # Cut the order into chains whose lengths differ by one flop at most
  set chains {}
  set start 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # Keep synchronizer first stages off the chain ends
  set moved 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set last [expr {[llength $chain] - 1}]
    set k $last
    while {$k >= 0 && [string match *stage1* [lindex $chain $k 0]]} {
      incr k -1
    }
    if {$k < 0} {
      error "scan_restitch_by_tree: chain $c holds only synchronizer first stages"
    }
    if {$k != $last} {
      set end [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      lappend chain $end
      lset chains $c $chain
      incr moved
    }
  }

  # Gather the lockup latches that the placement put in, with their gates
  set spare_lockups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match scan_lockup_* $name]} continue
    set gate [$block findInst [string map {scan_lockup_ scan_gate_} $name]]
    if {$gate eq "NULL"} {
      error "scan_restitch_by_tree: $name has no gate"
    }
    lappend spare_lockups [list $inst $gate]
  }
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set scan_enable [scan_port_net scan_en]

  # Connect each chain, keeping links that stay as they are with their buffers
  set old_nets {}
  set relinked 0
  set latches 0
  set new_latches 0
  set lines {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]

    # Start from the net behind the scan_in port buffer
    set port_net [scan_port_net "scan_in\[$c\]"]
    set source_net $port_net
    if {[scan_load_count $port_net] == 1} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [scan_repeater_kind [$iterm getInst]] eq "buffer"} {
          set source_net [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    set source_key $port_net
    set source_root ""
    set position 0
    set body {}
    set chain_latches 0
    foreach element $chain {
      lassign $element name root
      set inst [$block findInst $name]

      # Put a lockup latch where the clock changes, reusing one that stands
      if {$source_root ne "" && $root ne $source_root} {
        set latch_name "scan_lockup_${c}_$position"
        set gate_name "scan_gate_${c}_$position"
        if {[llength $spare_lockups] > 0} {
          lassign [lindex $spare_lockups 0] latch gate
          set spare_lockups [lrange $spare_lockups 1 end]
          scan_rename_lockup $latch $gate $latch_name $gate_name
        } else {
          set latch [odb::dbInst_create $block $latch_master $latch_name]
          set gate [odb::dbInst_create $block $gate_master $gate_name]
          set latch_net [odb::dbNet_create $block [scan_free_net_name "${latch_name}_q"]]
          [$latch findITerm Q] connect $latch_net
          [$gate findITerm A] connect $latch_net
          [$gate findITerm B] connect $scan_enable
          [$gate findITerm Y] connect [odb::dbNet_create $block [scan_free_net_name "${gate_name}_y"]]
          set_dont_touch $latch_name
          set_dont_touch $gate_name
          incr new_latches
        }

        # Set the latch and its gate on the flop before them. They overlap it
        # until the next legalization, which the caller must run.
        set previous [$block findInst [lindex $chain [expr {$position - 1}] 0]]
        set location [$previous getLocation]
        foreach cell [list $latch $gate] {
          $cell setLocation [lindex $location 0] [lindex $location 1]
          $cell setPlacementStatus PLACED
        }
        set latch_input [$latch findITerm D]
        lassign [scan_link_source $latch_input] pin net
        if {$net ne $source_key} {
          if {$net ne "NULL"} {
            lappend old_nets [$net getName]
          }
          scan_reconnect $latch_input $source_net
        }
        set latch_clock [$latch findITerm CLK]
        if {[scan_tree_clock_root $latch_clock] ne $source_root} {
          scan_reconnect $latch_clock [scan_port_net $source_root]
        }
        set source_net [[$gate findITerm Y] getNet]
        set source_key $source_net
        lappend body [format "  %-5s %-7s %-5s %-3s %s %s" - lockup $source_root - $latch_name $gate_name]
        incr chain_latches
      }

      # Feed the scan input from the element before it
      set scan_input [$inst findITerm SI]
      lassign [scan_link_source $scan_input] pin net
      if {$net ne $source_key} {
        if {[$scan_input getNet] ne "NULL"} {
          lappend old_nets [[$scan_input getNet] getName]
        }
        scan_reconnect $scan_input $source_net
        incr relinked
      }
      incr position
      lappend body [format "  %-5d %-7s %-5s %-3d %s" $position flop $root [expr {($position - 1) % 2}] \
        [string map {\\ {}} $name]]
      set output [$inst findITerm QN]
      set source_net [scan_output_net $output [scan_free_net_name "scan_chain_${c}_$position"]]
      set source_key $source_net
      set source_root $root
    }

    # Drive scan_out from the chain, keeping the port buffer
    set bterm [$block findBTerm "scan_out\[$c\]"]
    if {$bterm eq "NULL"} {
      error "scan_restitch_by_tree: port scan_out\[$c\] is missing"
    }
    lassign [scan_link_source $bterm] pin net
    if {$net ne $source_key} {
      if {$net ne "NULL"} {
        lappend old_nets [$net getName]
      }
      scan_reconnect $pin $source_net
    }

    incr latches $chain_latches
    lappend lines "chain $c scan_in\[$c\] scan_out\[$c\] flops [llength $chain] lockup $chain_latches\
      scan_out_inverted [expr {[llength $chain] % 2}]"
    lappend lines {*}$body
  }

  # Remove lockup latches that no chain needs any more
  foreach pair $spare_lockups {
    foreach inst $pair {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
          lappend old_nets [[$iterm getNet] getName]
        }
      }
      puts "scan_restitch_by_tree: [$inst getName] is no longer needed"
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }

  # Remove the buffers of old links, then chain nets left without a load
  set removed_cells 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [scan_load_count $net] == 0} {
      incr removed_cells [scan_tree_remove_dead_drivers $net]
    }
  }
  set removed_nets 0
  foreach net [$block getNets] {
    if {[regexp {^(scan_chain_|scan_lockup_|scan_gate_)} [$net getName]] && [scan_load_count $net] == 0
        && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }

  # Check the new links against the planned order
  set planned {}
  foreach chain $chains {
    set previous ""
    foreach element $chain {
      dict set planned [lindex $element 0] $previous
      set previous [lindex $element 0]
    }
  }
  set wrong 0
  dict for {name previous} $planned {
    set traced [scan_predecessor [[$block findInst $name] findITerm SI]]
    if {$previous ne "" && $traced ne $previous} {
      puts "scan_restitch_by_tree: $name follows $traced, planned $previous"
      incr wrong
    }
  }
  if {$wrong > 0} {
    error "scan_restitch_by_tree: $wrong links differ from the planned order"
  }
  set after [scan_leaf_links $flops]

  # Write the chain order for the shift simulation
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  set file [open $report w]
  puts $file "# Scan chains of [$block getName] in shift order, from scan_in to scan_out"
  puts $file "# Each flop holds the bit shifted in, inverted where the column inverted is 1 (SDFH has QN only)"
  puts $file "# columns: position kind clock inverted instance"
  puts $file [join $lines "\n"]
  close $file

  set dbu [$block getDbUnitsPerMicron]
  puts "scan_restitch_by_tree: [llength $chains] chains of [join $lengths { }] flops, $latches lockup latches\
    ($new_latches new), $moved chain ends moved off synchronizers"
  puts "scan_restitch_by_tree: $relinked scan inputs moved, $removed_cells buffers and $removed_nets chain nets removed"
  foreach label {before after} figures [list $before $after] {
    lassign $figures links across length longest
    puts [format "scan_restitch_by_tree: %-6s %5d of %5d links join two leaf nets, links %.0f um in all, longest %.1f um" \
      $label $across $links [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}]]
  }
  return $lengths
}
