# Dictionary gate feeds in entry order

# Each dictionary entry shifts into the next, and each entry has its own clock
# gate. Where two neighbouring entries' gates hang on different leaf nets of the
# tree, the shift path between them crosses clock branches whose unshared wire
# the bus wires couple into, so it needs hold buffers with the reserved tracks
# filled. The tree builder clusters the gates with the flops around them, about
# three on a leaf net, so half of the neighbours sit on different ones. This
# gives each run of consecutive entries a feed buffer of its own, hung one level
# above the leaf net that fed most of them, so that the run's latency stays
# near the leaf level and neighbours share a feed except between runs.

# Remove tree buffers that drive nothing any more, back up the tree
proc gate_order_remove_dead_buffers {names} {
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
    if {$loads > 0 || $driver eq "NULL" || [scan_repeater_kind [$driver getInst]] eq ""} continue
    set input [scan_repeater_input [$driver getInst]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend names [[$input getNet] getName]
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Feed the gates matched by a pattern with an index, such as
# u_lane0.u_dictionary.gen_entry[*].u_gate.u_icg, in runs of a given length
proc gate_order_feeds {pattern run_length buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set expression ^[string map {. \\. [ \\[ ] \\] * ([0-9]+)} $pattern]\$

  # Find the gates with their index and feed
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp $expression [string map {\\ {}} [$inst getName]] -> index]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} continue
    lappend gates [list $index [$inst getName] [[$clock getNet] getName]]
  }
  set gates [lsort -integer -index 0 $gates]
  if {[llength $gates] < 2} {
    error "gate_order_feeds: no gates match $pattern"
  }
  set apart_before 0
  for {set k 1} {$k < [llength $gates]} {incr k} {
    if {[lindex $gates $k 2] ne [lindex $gates [expr {$k - 1}] 2]} {
      incr apart_before
    }
  }

  # Give each run a buffer above the leaf net that fed most of it
  set old_nets {}
  set runs 0
  for {set start 0} {$start < [llength $gates]} {incr start $run_length} {
    set run [lrange $gates $start [expr {$start + $run_length - 1}]]
    set counts {}
    foreach gate $run {
      dict incr counts [lindex $gate 2]
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set leaf_net [$block findNet $leaf]
    set feed $leaf_net
    set driver [$leaf_net getFirstOutput]
    if {$driver ne "NULL" && [scan_repeater_kind [$driver getInst]] ne ""} {
      set feed [[scan_repeater_input [$driver getInst]] getNet]
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach gate $run {
      set inst [$block findInst [lindex $gate 1]]
      set clock [$inst findITerm CLK]
      lappend old_nets [[$clock getNet] getName]
      $clock disconnect
      $clock connect $feed
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $run]}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $run]}]
      lappend pins [sta::find_pin [lindex $gate 1]/CLK]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $sum_x $sum_y] \
      -buffer_name dictionary_feed -net_name dictionary_feed
    incr runs
  }
  set removed [gate_order_remove_dead_buffers [lsort -unique $old_nets]]
  puts "gate_order_feeds: $pattern, [llength $gates] gates in $runs runs of $run_length,\
    neighbours on different feeds $apart_before before and [expr {$runs - 1}] after, $removed tree buffers removed"
  return $runs
}
