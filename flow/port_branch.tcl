# Clock branch of the port registers

# The registers that capture a port's data keep their launch at the chip's own
# register, so no shared clock path cancels the coupling of their capture clock
# to the bus wires on the reserved tracks. This branch feeds them from the clock
# port's net beside the root buffer, through a chain of buffers spaced along
# the way to the registers, so that no wire of it is long and its delay comes
# from cells rather than from wire that the bus wires couple into. The chain is
# cut to the length that puts the registers at the mean arrival of the clock's
# other registers at the fast corner, less an early offset. It runs after the
# tree is built, in the clock tree stage, with that stage's procedures for
# clock arrivals.

# Registers whose data pin a port drives, by clock pin
proc port_branch_register_pins {ports} {
  set pins {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    if {$clock_pin eq [get_full_name $pin] || [sta::find_pin $clock_pin] eq "NULL"} continue
    set inst [[ord::get_db_block] findInst [regsub {/CLK$} $clock_pin ""]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

# Remove tree buffers that drive nothing any more, back up the tree
proc port_branch_remove_dead_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set input [signal_input [$driver getInst]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend names [[$input getNet] getName]
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Build the branch; returns the chain length
proc port_branch_build {clock_port register_pins group_size early_ps step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock_port] getNet]
  lassign [center [[$block findBTerm $clock_port] getBBox]] port_x port_y
  set target [expr {[dict get $::clock_means $clock_port func_fast] - $early_ps}]

  # Take the registers off their leaf nets
  set places {}
  set old_nets {}
  foreach name $register_pins {
    set iterm [$block findITerm $name]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $port_net
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend places [list $name $x $y]
  }
  set removed [port_branch_remove_dead_buffers [lsort -unique $old_nets]]

  # Give each group of registers, in rows from the bottom up, a leaf buffer at its middle
  set places [lsort -real -index 2 $places]
  set group_count [expr {int(ceil([llength $places] / double($group_size)))}]
  set per_group [expr {int(ceil([llength $places] / double($group_count)))}]
  set leaf_inputs {}
  set sum_x 0.0
  set sum_y 0.0
  for {set g 0} {$g < $group_count} {incr g} {
    set group [lrange $places [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    set gx 0.0
    set gy 0.0
    foreach place $group {
      set gx [expr {$gx + [lindex $place 1] / [llength $group]}]
      set gy [expr {$gy + [lindex $place 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap place $group {sta::find_pin [lindex $place 0]}] \
      -location [list $gx $gy] -buffer_name port_clock_leaf -net_name port_clock_leaf
    set leaf [[[[$block findITerm [lindex $group 0 0]] getNet] getFirstOutput] getInst]
    lappend leaf_inputs [$leaf getName]/A
    set sum_x [expr {$sum_x + $gx / $group_count}]
    set sum_y [expr {$sum_y + $gy / $group_count}]
  }

  # Drive the leaf buffers from one buffer at their middle
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap pin $leaf_inputs {sta::find_pin $pin}] \
    -location [list $sum_x $sum_y] -buffer_name port_clock_trunk -net_name port_clock_trunk
  set head [[[[$block findITerm [lindex $leaf_inputs 0]] getNet] getFirstOutput] getInst]

  # Add chain buffers ahead of the trunk until the registers reach the target.
  # Each one goes a step nearer the clock port, so that no wire of the branch
  # is longer than a step, and those past the port stack up beside it.
  set tap_x [expr {$port_x + 4.0}]
  set tap_y [expr {$port_y - 6.0}]
  set span [expr {abs($sum_x - $tap_x) + abs($sum_y - $tap_y)}]
  set pins [lmap name $register_pins {sta::find_pin $name}]
  estimate_parasitics -placement
  set arrival [mean_arrival $pins func_fast]
  set length 0
  set chain {}
  while {$arrival < $target - 4.0 && $length < 24} {
    set step [expr {$length + 1}]
    set fraction [expr {min(1.0, $step * $step_um / max($span, 1.0))}]
    set x [expr {$sum_x + ($tap_x - $sum_x) * $fraction}]
    set y [expr {$sum_y + ($tap_y - $sum_y) * $fraction}]
    if {$fraction >= 1.0} {
      set y [expr {$tap_y - 0.27 * ($step - int($span / $step_um))}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::find_pin [$head getName]/A]] \
      -location [list $x $y] -buffer_name port_clock_chain -net_name port_clock_chain
    set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    lappend chain [$head getName]
    incr length
    estimate_parasitics -placement
    set arrival [mean_arrival $pins func_fast]
  }
  foreach name $chain {
    set_dont_touch $name
  }
  puts [format "port_branch: %d registers in %d groups, %d tree buffers removed, chain of %d, %.1f ps at the fast corner against %.1f" \
    [llength $register_pins] $group_count $removed $length $arrival $target]
  return $length
}
