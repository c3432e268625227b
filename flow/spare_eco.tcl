# Metal-only ECO on spare cells

source flow/platform.tcl
source flow/rules.tcl
source flow/scenes.tcl
source flow/via0.tcl
source flow/wiring.tcl

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(ECO_START)
read_sdc [flow_sdc func]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the routing stage's layers, reserved tracks and clock trunks
set_routing_layers -signal M1-M7
set trunks [rules_clock_layers]
rules_reserve_tracks

# Time both modes at both corners
read_scenes
flow_set_extraction_rules $rcx_rules_file

proc um {value} {
  expr {$value / double($::dbu)}
}

# Record every instance's master and place, fill included
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Index registers by their RTL name, the part of the name before the '$'
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

# Index the spare cells by role, and each group's tie net
# A layout without spares takes a new cell of the spare role's master for each gate (ECO_NEW_CELLS),
# placed on free sites near its drivers and loads with every start cell held where it is.
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS)}]
set new_cell_prefix [expr {[info exists ::env(ECO_CELL_PREFIX)] ? $::env(ECO_CELL_PREFIX) : "eco_"}]
set tie_nets {}
set spares {}
foreach inst [expr {$new_cells ? {} : [$block getInsts]}] {
  if {![regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> group role]} continue
  if {$role eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets $group [$iterm getNet]
      }
    }
  } else {
    dict lappend spares $role $inst
  }
}
if {$new_cells} {
  source flow/spares.tcl
  foreach {role master} $::spare_roles {
    if {$role eq "tie"} continue
    set db_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
    if {$db_master eq "NULL"} {
      error "spare_eco: no master ${master}_ASAP7_75t_L for role $role"
    }
    dict set spares $role $db_master
  }
  puts "spare_eco: new cells of the roles [lsort [dict keys $spares]]"
} else {
  puts "spare_eco: [dict size $tie_nets] spare groups, roles [lsort [dict keys $spares]]"
}

proc role_master {role} {
  if {$::new_cells} {
    return [dict get $::spares $role]
  }
  [lindex [dict get $::spares $role] 0] getMaster
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while its inputs sit on its group's tie net and its output drives nothing.
# A spare flop counts as free by its D pin alone, since its clock, enable and scan pins are live.
proc is_free {inst} {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  if {![dict exists $::tie_nets $group]} {
    return 0
  }
  set tie [dict get $::tie_nets $group]
  if {[[$inst getMaster] isSequential]} {
    return [expr {[[$inst findITerm D] getNet] eq $tie}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Find an instance by the name that the netlist gives
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Pin of the start layout that a reference names: INST/PIN, a register's RTL name and pin, or a
# port. An output port is taken at its output buffer's input, where the buffer is there.
proc base_pin {ref} {
  if {![regexp {^(pin|register|port):(.+)$} $ref -> kind name]} {
    error "spare_eco: $ref names no pin"
  }
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "spare_eco: no port $name"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            return $iterm
          }
        }
      }
    }
    return $bterm
  }
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set pin_name [string range $name [expr {$cut + 1}] end]
  if {$kind eq "register"} {
    if {![dict exists $::registers $inst_name]} {
      error "spare_eco: no register $inst_name"
    }
    set inst [dict get $::registers $inst_name]
  } else {
    set inst [find_inst $inst_name]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "spare_eco: no pin $name in the start layout"
  }
  return [$inst findITerm $pin_name]
}

# Net of the start layout that a reference names. An input port is read behind its input
# buffer, so that the port keeps one load.
proc base_net {ref} {
  if {[regexp {^net:(.+)$} $ref -> name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "spare_eco: no net $name in the start layout"
    }
    return $net
  }
  set object [base_pin $ref]
  set net [$object getNet]
  if {$net eq "NULL"} {
    error "spare_eco: $ref is on no net"
  }
  if {[string match port:* $ref] && [$object getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Read the change: a gate per line as name, role and PIN=REFERENCE fields, and the pins of the
# start layout that move to a new net as move, a pin or every load of a net, and the new net
set gates {}
set moves {}
set file [open $::env(ECO_GATES)]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split [string trim $line] "\t"]
  if {[lindex $fields 0] eq "move"} {
    if {[llength $fields] != 3 || ![string match new:* [lindex $fields 2]]} {
      error "spare_eco: line $line_number is no move of a pin to a new net: $line"
    }
    lappend moves [lrange $fields 1 2]
    continue
  }
  lassign $fields name role
  if {![dict exists $spares $role]} {
    error "spare_eco: line $line_number: no spare of role '$role'"
  }
  if {[dict exists $gates $name]} {
    error "spare_eco: line $line_number: gate $name is given twice"
  }
  set pins {}
  foreach field [lrange $fields 2 end] {
    if {![regexp {^([A-Za-z0-9]+)=((net|pin|register|port|new):.+)$} $field -> pin ref]} {
      error "spare_eco: line $line_number: '$field' is no PIN=KIND:NAME"
    }
    dict set pins $pin $ref
  }
  dict set gates $name [list $role $pins]
}
close $file
if {![dict size $gates]} {
  error "spare_eco: $::env(ECO_GATES) holds no gate"
}
puts "spare_eco: [dict size $gates] gates and [llength $moves] moved pins in $::env(ECO_GATES)"

# Resolve every reference before the netlist changes
set base_nets {}
set new_drivers {}
set new_loads {}
dict for {name gate} $gates {
  lassign $gate role pins
  if {$new_cells && [string match flop_* $role]} {
    error "spare_eco: gate $name: a new flop would need a clock leaf and a scan place"
  }
  set master [role_master $role]
  dict for {pin ref} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "spare_eco: gate $name: [$master getName] has no pin $pin"
    }
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
    if {[string match new:* $ref]} {
      if {$output} {
        if {[dict exists $new_drivers $ref]} {
          error "spare_eco: $ref has two drivers"
        }
        dict set new_drivers $ref $name
      } else {
        dict lappend new_loads $ref $name
      }
    } elseif {$output} {
      error "spare_eco: gate $name drives $ref, which is not a new net"
    } elseif {![dict exists $base_nets $ref]} {
      dict set base_nets $ref [base_net $ref]
    }
  }
}
# A move of a net takes every load of that net in the start layout, its ports included.
set moved_pins {}
foreach move $moves {
  lassign $move pin_ref net_ref
  if {![dict exists $new_drivers $net_ref]} {
    error "spare_eco: $pin_ref moves to $net_ref, which no gate drives"
  }
  if {![string match net:* $pin_ref]} {
    lappend moved_pins [list [base_pin $pin_ref] $net_ref $pin_ref]
    continue
  }
  set net [base_net $pin_ref]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved_pins [list $iterm $net_ref "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend moved_pins [list $bterm $net_ref "port:[$bterm getName]"]
      incr loads
    }
  }
  if {!$loads} {
    error "spare_eco: $pin_ref has no load to move"
  }
  puts "spare_eco: $loads loads of [$net getName] move to $net_ref"
}
dict for {ref names} $new_loads {
  if {![dict exists $new_drivers $ref]} {
    error "spare_eco: $ref feeds [join $names] but no gate drives it"
  }
}

# Place of a moved pin
proc object_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center [$object getInst]
}

# Points of a base net, its pins and ports
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [object_point $bterm]
  }
  return $points
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc nearest_point {points target} {
  lassign $target tx ty
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Points that a gate is drawn to: the drivers of its inputs and the loads of its output, among
# the start layout's pins, the moved pins and the gates already picked. A base net counts once,
# at its pin nearest to the rest, because the router joins the gate to the net's nearest part.
proc gate_points {name} {
  lassign [dict get $::gates $name] role pins
  set known {}
  set base {}
  dict for {pin ref} $pins {
    if {[dict exists $::base_nets $ref]} {
      lappend base [net_points [dict get $::base_nets $ref]]
      continue
    }
    set ends {}
    if {[dict get $::new_drivers $ref] ne $name} {
      lappend ends [dict get $::new_drivers $ref]
    } elseif {[dict exists $::new_loads $ref]} {
      set ends [dict get $::new_loads $ref]
    }
    foreach other $ends {
      if {[dict exists $::picked $other]} {
        lappend known [center [dict get $::picked $other]]
      }
    }
    foreach moved $::moved_pins {
      lassign $moved object net_ref
      if {$net_ref eq $ref && [dict get $::new_drivers $ref] eq $name} {
        lappend known [object_point $object]
      }
    }
  }
  if {![llength $known] && ![llength $base]} {
    return {}
  }

  # Start from the mean of every pin, then take each base net at its pin nearest to that
  set all $known
  foreach points $base {
    lappend all {*}$points
  }
  set target [mean_point $all]
  foreach points $base {
    lappend known [nearest_point $points $target]
  }
  list [mean_point $known] [llength $known]
}

# Clock port of a register's clock pin, traced back through the tree's buffers, inverters and
# clock gates (every corner's library is read here, so a cell is looked up in the first)
proc clock_port {iterm} {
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
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Points that each role's spares must reach: every functional cell for a logic role, and every
# register of the clock for a flop role, with the reach that the spare-cell check holds them to
set reach [expr {round([flow_setting spare_reach_um 25.0] * $dbu)}]
set functional_points {}
set clock_points {}
foreach inst [expr {$new_cells ? {} : [$block getInsts]}] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  lappend functional_points [center $inst]
  if {[regexp {^(SDFH|DFF)} $master]} {
    dict lappend clock_points [clock_port [$inst findITerm CLK]] [center $inst]
  }
}
if {!$new_cells} {
  puts "spare_eco: [llength $functional_points] functional cells, registers of [join [dict keys $clock_points] {, }]"
}

# Points that would lose their last free spare of a role within the reach if one were taken
proc reach_lost {role candidate} {
  if {[string match flop_* $role]} {
    set clock [string range $role 5 end]
    set points [expr {[dict exists $::clock_points $clock] ? [dict get $::clock_points $clock] : {}}]
  } else {
    set points $::functional_points
  }
  set others {}
  foreach inst [dict get $::spares $role] {
    if {$inst ne $candidate && ![dict exists $::taken $inst] && [is_free $inst]} {
      lappend others [center $inst]
    }
  }
  lassign [center $candidate] cx cy
  set lost 0
  foreach point $points {
    lassign $point x y
    if {abs($x - $cx) + abs($y - $cy) > $::reach} continue
    set covered 0
    foreach other $others {
      if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $::reach} {
        set covered 1
        break
      }
    }
    incr lost [expr {!$covered}]
  }
  return $lost
}

# Nearest free spare of a role to a point that leaves the role's reach as it was
# A spare that is the only one of its role within the reach of some point is passed over, so that
# the next change still finds every kind near every cell. When every free spare is, the one that
# leaves the fewest points beyond the reach is taken, the nearest of those, and the stage says so.
proc nearest_spare {role target} {
  lassign $target tx ty
  set candidates {}
  foreach inst [dict get $::spares $role] {
    if {[dict exists $::taken $inst] || ![is_free $inst]} continue
    lassign [center $inst] x y
    lappend candidates [list $inst [expr {abs($x - $tx) + abs($y - $ty)}]]
  }
  if {![llength $candidates]} {
    error "spare_eco: no free spare of role $role is left"
  }
  set best {}
  set best_lost {}
  set passed 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set lost [reach_lost $role [lindex $candidate 0]]
    if {$lost == 0} {
      set best $candidate
      set best_lost 0
      break
    }
    if {$best eq "" || $lost < $best_lost} {
      set best $candidate
      set best_lost $lost
    }
    incr passed
  }
  if {$best_lost} {
    puts "spare_eco: every free $role spare is the only one within the reach of some cell;\
      [[lindex $best 0] getName] leaves the fewest, $best_lost, beyond it"
  } elseif {$passed} {
    puts "spare_eco: $passed nearer free $role spares passed over, each the only one of its role within the reach of some cell"
  }
  return $best
}

# Place a new cell on the free sites nearest a point
# The fill within a few um of the point is taken out, and the legalizer moves the new cell alone,
# with every other cell locked. The fill goes back into the gaps once the layout is routed.
set fill_window [expr {round(6.0 * $dbu)}]
set fill_removed 0
if {$new_cells} {
  rules_padding
}
proc place_new_cell {role name target} {
  lassign $target tx ty
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lassign [center $inst] x y
    if {abs($x - $tx) <= $::fill_window && abs($y - $ty) <= $::fill_window / 2} {
      odb::dbInst_destroy $inst
      incr ::fill_removed
    }
  }
  set master [dict get $::spares $role]
  set inst [odb::dbInst_create $::block $master $::new_cell_prefix$name]
  $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set held_cells {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "LOCKED"} continue
    lappend held_cells [list $other [$other getPlacementStatus]]
    $other setPlacementStatus LOCKED
  }
  detailed_placement
  foreach held $held_cells {
    lassign $held other status
    $other setPlacementStatus $status
  }
  lassign [center $inst] x y
  list $inst [expr {abs($x - $tx) + abs($y - $ty)}]
}

# Pick the spares
# Each round takes the gate that knows most of its drivers and loads, so that a gate whose
# neighbours are other gates of the change goes where they went.
set picked {}
set taken {}
set picks {}
set waiting [dict keys $gates]
while {[llength $waiting]} {
  set best {}
  set best_count -1
  foreach name $waiting {
    set points [gate_points $name]
    if {[llength $points] && [lindex $points 1] > $best_count} {
      set best $name
      set best_count [lindex $points 1]
      set best_target [lindex $points 0]
    }
  }
  if {$best eq ""} {
    error "spare_eco: gates [join $waiting] connect to nothing placed"
  }
  set role [lindex [dict get $gates $best] 0]
  if {$new_cells} {
    lassign [place_new_cell $role $best $best_target] inst distance
  } else {
    lassign [nearest_spare $role $best_target] inst distance
  }
  dict set picked $best $inst
  dict set taken $inst 1
  lassign $best_target tx ty
  lassign [center $inst] x y
  lappend picks [list $best $role [$inst getName] [um $tx] [um $ty] [um $x] [um $y] [um $distance]]
  puts [format "spare_eco: %s (%s) takes %s at (%.2f %.2f), %.2f um from its drivers and loads at (%.2f %.2f)" \
    $best $role [$inst getName] [um $x] [um $y] [um $distance] [um $tx] [um $ty]]
  set waiting [lsearch -all -inline -exact -not $waiting $best]
}

if {$new_cells} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Time the start layout on extracted parasitics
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

# Route the touched nets again, the reserved tracks and trunks as the routing stage left them
proc route_touched {step} {
  foreach net [dict keys $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/spare_eco_congestion.rpt
  detailed_route -output_drc $::reports/spare_eco_drc.rpt -verbose 1
  route_wiring_faults $step
  foreach net [dict keys $::touched] {
    dict set ::routed [$net getName] 1
  }
  set ::touched {}
}

# Lift dont-touch from the cells and nets that the change connects, and set it back afterwards.
# The spare stage marks its cells dont-touch, so that no repair takes them.
set held {}
proc lift_touch {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set ::held $object 1
  }
}

proc restore_touch {} {
  foreach object [dict keys $::held] {
    $object setDoNotTouch 1
  }
  set ::held {}
}

proc take_pin {iterm net} {
  set old [$iterm getNet]
  lift_touch [$iterm getInst]
  lift_touch $old
  lift_touch $net
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net 1
}

# Connect the gates
# The gates' outputs come first, so that every input finds its net. A spare flop's output
# stays on its scan net, which then also carries the change's net.
global_route -start_incremental
set touched {}
set routed {}
set new_nets {}
set changes {}
dict for {name inst} $picked {
  lassign [dict get $gates $name] role pins
  dict for {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    lift_touch $inst
    if {$net eq "NULL"} {
      set net_name [string range $ref 4 end]
      if {[$block findNet $net_name] ne "NULL"} {
        error "spare_eco: the start layout already has a net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      $iterm connect $net
    }
    dict set new_nets $ref $net
    dict set touched $net 1
    lappend changes "[$inst getName]/$pin drives [$net getName] ($ref)"
  }
}
dict for {name inst} $picked {
  lassign [dict get $gates $name] role pins
  dict for {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $new_nets $ref]} {
      set net [dict get $new_nets $ref]
    } else {
      set net [dict get $base_nets $ref]
    }
    take_pin $iterm $net
    lappend changes "[$inst getName]/$pin on [$net getName] ($ref)"
  }
}
foreach moved $moved_pins {
  lassign $moved object net_ref pin_ref
  set net [dict get $new_nets $net_ref]
  set old [$object getNet]
  if {[string match *dbBTerm* $object]} {
    lift_touch $old
    lift_touch $net
    $object disconnect
    $object connect $net
    dict set touched $old 1
    dict set touched $net 1
  } else {
    take_pin $object $net
  }
  lappend changes "$pin_ref moves from [$old getName] to [$net getName]"
}
restore_touch
foreach change $changes {
  puts "spare_eco: $change"
}

# List the nets that the change leaves with a driver and no load
set unloaded {}
foreach net [dict keys $touched] {
  if {[$net getFirstOutput] eq "NULL" || [lsearch -exact [dict values $tie_nets] $net] >= 0} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    lappend unloaded [$net getName]
    puts "spare_eco: [$net getName] is left with no load"
  }
}
route_touched "the spare connections"

# Ends of the change's paths: its flops' D pins, and the registers and ports that the moved
# pins reach through logic
proc path_ends {} {
  set ends {}
  set pending {}
  dict for {name inst} $::picked {
    if {[[$inst getMaster] isSequential]} {
      lappend ends [get_pins -quiet [$inst getName]/D]
    }
  }
  foreach moved $::moved_pins {
    lappend pending [lindex $moved 0]
  }
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach object $pending {
      if {[string match *dbBTerm* $object]} {
        lappend ends [get_ports [$object getName]]
        continue
      }
      set inst [$object getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend ends [get_pins -quiet [$inst getName]/[[$object getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next $iterm
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          lappend next $bterm
        }
      }
    }
    set pending $next
  }
  lsort -unique [lsearch -all -inline -not -exact $ends {}]
}

proc end_slack {end scene side} {
  set paths [find_timing_paths -to $end -scenes $scene -path_delay $side]
  if {![llength $paths]} {
    return {}
  }
  get_property [lindex $paths 0] slack
}

# Pad hold on the change's paths with free delay spares
# A path of the change that misses the hold target at the fast corner gets the nearest free
# delay spare in front of its end, and the touched nets are routed again.
set hold_target [flow_setting spare_eco_hold_target 10]
set delays {}
for {set round 1} {$round <= 3} {incr round} {
  flow_extract_for_timing $rcx_rules_file
  set short {}
  foreach end [path_ends] {
    foreach scene {func_fast shift_fast} {
      set slack [end_slack $end $scene min]
      if {$slack ne "" && $slack < $hold_target} {
        dict set short [get_full_name $end] $end
        puts [format "spare_eco: hold %.1f ps at %s in %s, under the target of %s ps" $slack [get_full_name $end] $scene $hold_target]
      }
    }
  }
  if {![dict size $short]} break
  global_route -start_incremental
  dict for {end_label end} $short {
    if {[get_ports -quiet $end_label] ne ""} {
      set pin [base_pin port:$end_label]
    } else {
      set pin [sta::sta_to_db_pin $end]
    }
    if {[string match *dbBTerm* $pin]} {
      error "spare_eco: hold at port $end_label would need a delay between the port and its driver"
    }
    if {$new_cells} {
      lassign [place_new_cell delay "hold_[llength $delays]" [center [$pin getInst]]] delay distance
    } else {
      lassign [nearest_spare delay [center [$pin getInst]]] delay distance
    }
    dict set taken $delay 1
    set old [$pin getNet]
    set net_name [$delay getName]_out
    set net [odb::dbNet_create $block $net_name]
    lift_touch $delay
    foreach iterm [$delay getITerms] {
      if {[$iterm isInputSignal]} {
        take_pin $iterm $old
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    take_pin $pin $net
    restore_touch
    lappend delays [list $end_label [$delay getName] [um $distance]]
    puts [format "spare_eco: %s pads hold at %s, %.2f um away" [$delay getName] $end_label [um $distance]]
  }
  route_touched "hold round $round"
}

# Route again the nets whose pin access buries a cell's V0 in M1
# The check runs again after each repair, since a net routed again can bury another V0, up to the
# rounds that the settings give.
set via0_nets {}
for {set via0_round 1} {$via0_round <= [flow_setting eco_via0_rounds 1]} {incr via0_round} {
  set positions [via0_find $results spare_eco_route $platform_dir]
  puts "spare_eco: V0 round $via0_round, [llength $positions] V0s buried"
  if {$via0_round == 1} {
    set via0_positions $positions
  }
  if {![llength $positions]} break
  foreach name [via0_repair $positions] {
    dict set routed $name 1
    if {$name ni $via0_nets} {
      lappend via0_nets $name
    }
  }
}

# Fill the gaps around the new cells
# Plain fillers only, as in the final stage, because a decap's M1 would meet the routed M1 wires.
if {$new_cells} {
  set fill_list {}
  foreach master [lsearch -all -inline $filler_masters FILLER*] {
    lappend fill_list $master [regsub {_L$} $master _SL]
  }
  set cells_before_fill [llength [$block getInsts]]
  filler_placement $fill_list
  global_connect
  puts "spare_eco: $fill_removed fill cells taken out around the new cells,\
    [expr {[llength [$block getInsts]] - $cells_before_fill}] put in"
  check_placement -verbose
}

# Time the layout again and report the change's paths
flow_extract_for_timing $rcx_rules_file
set after [timing_figures]
set violations [wiring_drc_count]

# Compare every instance with the start
# New cells of the change are expected where the layout has no spares, and fill is not counted there.
set added {}
set changed {}
set expected {}
foreach pick $picks {
  lappend expected [lindex $pick 2]
}
foreach delay $delays {
  lappend expected [lindex $delay 1]
}
set start_count 0
dict for {name record} $start_cells {
  if {!$new_cells || ![[[ord::get_db] findMaster [lindex $record 0]] isFiller]} {
    incr start_count
  }
}
set end_count 0
set unexpected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$new_cells && [[$inst getMaster] isFiller]} continue
  incr end_count
  if {![dict exists $start_cells $name]} {
    lappend added $name
    if {!$new_cells || $name ni $expected} {
      incr unexpected
    }
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_cells $name]} {
    lappend changed "$name: [dict get $start_cells $name] -> $now"
  }
}
set removed [expr {$start_count + [llength $added] - $end_count}]

set report $reports/spare_eco.rpt
set file [open $report w]
puts $file "[expr {$new_cells ? "New cells" : "Spare cells"}] of $::env(ECO_GATES)"
puts $file [format "%-20s %-10s %-28s %17s %17s %9s" gate role spare "drawn to (um)" "spare at (um)" "distance"]
foreach pick $picks {
  lassign $pick name role spare tx ty x y distance
  puts $file [format "%-20s %-10s %-28s %8.2f %8.2f %8.2f %8.2f %9.2f" $name $role $spare $tx $ty $x $y $distance]
}
foreach delay $delays {
  lassign $delay end_label name distance
  puts $file [format "%-20s %-10s %-28s %35s %9.2f" "hold at $end_label" delay $name "" $distance]
}
puts $file "\nConnections"
foreach change $changes {
  puts $file "  $change"
}
puts $file "Nets left with no load: [expr {[llength $unloaded] ? [join $unloaded] : "none"}]"
puts $file "\nNets routed again: [dict size $routed]"
puts $file "  [join [lsort [dict keys $routed]] { }]"
puts $file "V0s buried by the routing: [llength $via0_positions], [llength $via0_nets] nets routed again"
puts $file "Wiring check: no open or broken net"
puts $file "check_drc: $violations violations"

puts $file "\nSlack on extracted parasitics, in ps"
puts $file [format "%-6s %-6s %-6s %11s %11s %11s %11s" mode corner check "WNS before" "WNS after" "TNS before" "TNS after"]
set faults {}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach side {max min} check {setup hold} {
    lassign [dict get $before $scene $side] worst_before tns_before
    lassign [dict get $after $scene $side] worst_after tns_after
    puts $file [format "%-6s %-6s %-6s %11.1f %11.1f %11.1f %11.1f" $mode $corner $check \
      $worst_before $worst_after $tns_before $tns_after]
    if {$worst_after < 0 && $worst_after < $worst_before} {
      lappend faults "$check in $scene worse than at the start"
    }
  }
}

puts $file "\nPaths of the change, slack in ps"
puts $file [format "%-40s %10s %10s %10s %10s" end "setup SS" "hold FF" "setup SS" "hold FF"]
puts $file [format "%-40s %21s %21s" "" "func" "shift"]
set ends [path_ends]
foreach end $ends {
  set row {}
  foreach mode {func shift} {
    foreach scene [list ${mode}_slow ${mode}_fast] side {max min} {
      set slack [end_slack $end $scene $side]
      if {$slack eq ""} {
        lappend row "-"
        continue
      }
      lappend row [format %.1f $slack]
      if {($side eq "max" && $slack < 0) || ($side eq "min" && $slack < $hold_target)} {
        lappend faults "[get_full_name $end] misses $side in $scene by [format %.1f $slack] ps"
      }
    }
  }
  puts $file [format "%-40s %10s %10s %10s %10s" [get_full_name $end] {*}$row]
}

puts $file "\nInstances against the start: [llength $added] added, $removed removed, [llength $changed] moved or resized"
foreach name $added {
  puts $file "  added $name"
}
foreach line $changed {
  puts $file "  changed $line"
}
if {$unexpected || $removed || [llength $changed]} {
  lappend faults "instances differ from the start"
}
if {$violations} {
  lappend faults "$violations routing violations"
}
puts $file "\nResult: [expr {[llength $faults] ? "FAIL, [join $faults {, }]" : "PASS"}]"
close $file

# Report the change's paths in full
set paths_report $reports/spare_eco_paths.rpt
file delete $paths_report
foreach end $ends {
  foreach scene {func_slow shift_slow} {
    report_checks -to $end -scenes $scene -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $paths_report
  }
  foreach scene {func_fast shift_fast} {
    report_checks -to $end -scenes $scene -path_delay min -format full_clock_expanded -digits 1 >> $paths_report
  }
}

# Write the layout and the netlist, physical cells aside
set physical [list $tap_master]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [lsort -unique $physical] $results/final.v

puts "spare_eco: [llength $picks] spares taken, [llength $delays] for hold, [dict size $routed] nets routed,\
  $violations violations, see $report"
if {[llength $faults]} {
  error "spare_eco: [join $faults {, }]"
}
