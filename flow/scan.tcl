# Scan flops and chains

# Find the net of a port, made if the netlist left the port unconnected
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the output net of a pin, made if the pin is unconnected
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin back to its port, through repeaters and clock gates
proc scan_clock_root {iterm} {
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
    set master_name [[$inst getMaster] getName]
    set next "NULL"
    if {[string match ICG* $master_name]} {
      set next [$inst findITerm CLK]
    } else {
      set cell [get_lib_cells -quiet */$master_name]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getSigType] ne "POWER" && [$input getSigType] ne "GROUND"} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Swap plain flops for scan flops
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for $master_name"
    }

    # Keep the connections and place, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
    incr swapped
  }

  # Check that every flop has become a scan flop
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match DFF* [$master getName]]} {
      puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
      incr plain
    }
  }
  if {$plain > 0} {
    error "scan_swap: $plain flops left without scan"
  }
  puts "scan_swap: $swapped flops swapped to SDFH"
  return $swapped
}

# Order the flops of one clock domain along a serpentine of rows
proc scan_serpentine {flops strip_height} {
  set strips {}
  foreach flop $flops {
    lassign $flop name x y
    dict lappend strips [expr {int(floor($y / $strip_height))}] $flop
  }
  set order {}
  set reverse 0
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Remove ties and repeaters that drive nothing any more, back from a net
proc scan_remove_dead_drivers {net} {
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
      set master_name [[$inst getMaster] getName]
      set cell [get_lib_cells -quiet */$master_name]
      set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      if {!$repeater && ![string match TIE* $master_name]} continue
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

# Stitch the scan chains by place
proc scan_stitch {{chain_count 8} {report ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Collect scan flops with their clock domain and place
  set domains {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan_stitch: [$inst getName] has no clock from a port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    set gate [expr {[$clock_net getBTermCount] > 0 ? "" : [$clock_net getName]}]
    dict lappend domains $root [list [$inst getName] $x $y $gate]
    incr total
  }
  if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
  }

  # Order each domain along a serpentine, the smallest domain first, so that
  # the chains cross between clocks as seldom as possible
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set strip_height [expr {max(2000, int(2 * sqrt($core_area / $total)))}]
  set sizes {}
  dict for {root flops} $domains {
    lappend sizes [list $root [llength $flops]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $sizes] {
    set root [lindex $entry 0]

    # Take the flops behind one clock gate as one stop of the serpentine, so
    # that the chain runs through a dictionary entry before it moves on. A link
    # between two gates crosses clock branches, whose OCV costs a hold buffer.
    set stops {}
    set gated {}
    foreach flop [dict get $domains $root] {
      lassign $flop name x y gate
      if {$gate eq ""} {
        lappend stops [list $name $x $y]
      } else {
        dict lappend gated $gate [list $name $x $y]
      }
    }
    dict for {gate flops} $gated {
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
      }
      set count [llength $flops]
      lappend stops [list "gate:$gate" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach stop [scan_serpentine $stops $strip_height] {
      set name [lindex $stop 0]
      if {[string match gate:* $name]} {
        foreach flop [scan_serpentine [dict get $gated [string range $name 5 end]] $strip_height] {
          lappend order [list [lindex $flop 0] $root]
        }
      } else {
        lappend order [list $name $root]
      }
    }
  }

  # Cut the order into chains whose lengths differ by one flop at most
  set chains {}
  set start 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # Keep synchronizer first stages off the chain ends, because scan_out would
  # then read an unsynchronized flop
  set moved 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set last [expr {[llength $chain] - 1}]
    set k $last
    while {$k >= 0 && [string match *stage1* [lindex $chain $k 0]]} {
      incr k -1
    }
    if {$k < 0} {
      error "scan_stitch: chain $c holds only synchronizer first stages"
    }
    if {$k != $last} {
      set end [lindex $chain $k]
      set chain [lreplace $chain $k $k]
      lappend chain $end
      lset chains $c $chain
      incr moved
    }
  }

  # Connect the chains, with a lockup latch where the clock changes
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  if {$latch_master eq "NULL" || $gate_master eq "NULL"} {
    error "scan_stitch: DLLx1_ASAP7_75t_L or AND2x2_ASAP7_75t_L is not loaded"
  }
  set scan_enable [scan_port_net scan_en]
  set removed_cells 0
  set latches 0
  set lines {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set source_net [scan_port_net "scan_in\[$c\]"]
    set source_root ""
    set position 0
    set body {}
    set chain_latches 0
    foreach element $chain {
      lassign $element name root
      set inst [$block findInst $name]
      if {$source_root ne "" && $root ne $source_root} {
        set latch_name "scan_lockup_${c}_$position"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set previous [$block findInst [lindex $chain [expr {$position - 1}] 0]]
        set location [$previous getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [scan_port_net $source_root]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $latch_net

        # Gate the latch output with scan_en. Functional mode holds scan_en low,
        # so no path then crosses between the clocks through the chain.
        set gate_name "scan_gate_${c}_$position"
        set gate [odb::dbInst_create $block $gate_master $gate_name]
        $gate setLocation [lindex $location 0] [lindex $location 1]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $latch_net
        [$gate findITerm B] connect $scan_enable
        set source_net [odb::dbNet_create $block "${gate_name}_y"]
        [$gate findITerm Y] connect $source_net
        lappend body [format "  %-5s %-7s %-5s %-3s %s %s" - lockup $source_root - $latch_name $gate_name]
        incr chain_latches
      }
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $source_net
      incr position
      lappend body [format "  %-5d %-7s %-5s %-3d %s" $position flop $root [expr {($position - 1) % 2}] \
        [string map {\\ {}} $name]]
      set source_net [scan_output_net [$inst findITerm QN] "scan_chain_${c}_$position"]
      set source_root $root
    }

    # Drive scan_out from the chain and drop the tie that held it low
    set bterm [$block findBTerm "scan_out\[$c\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch: port scan_out\[$c\] is missing"
    }
    set dead_net [$bterm getNet]
    if {$dead_net ne "NULL"} {
      $bterm disconnect
      incr removed_cells [scan_remove_dead_drivers $dead_net]
    }
    $bterm connect $source_net

    incr latches $chain_latches
    lappend lines "chain $c scan_in\[$c\] scan_out\[$c\] flops [llength $chain] lockup $chain_latches\
      scan_out_inverted [expr {[llength $chain] % 2}]"
    lappend lines {*}$body
  }

  # Write the chain order for the shift simulation
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file "# Scan chains of [$block getName] in shift order, from scan_in to scan_out"
    puts $file "# Each flop holds the bit shifted in, inverted where the column inverted is 1 (SDFH has QN only)"
    puts $file "# columns: position kind clock inverted instance"
    puts $file [join $lines "\n"]
    close $file
  }
  puts "scan_stitch: [llength $chains] chains of [join $lengths { }] flops,\
    $latches lockup latches, $moved chain ends moved off synchronizers, $removed_cells tie cells and buffers removed"
  return $lengths
}
