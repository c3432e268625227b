# Clock tree

source flow/platform.tcl
source flow/rules.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the fast corner beside the slow one, with the page buffer's only view in both
set slow_libraries {}
set fast_libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    set fast [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*]
    read_liberty $fast
    lappend fast_libraries $fast
  }
}
lappend slow_libraries $lib_dir/fakeram_256x128.lib
lappend fast_libraries $lib_dir/fakeram_256x128.lib

read_db $results/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time both modes at both corners
proc read_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    read_sdc [flow_sdc $mode]
  }
  set_mode func
}
read_constraints
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
set scenes {func_slow func_fast shift_slow shift_fast}
set_scene func_slow

# Keep the padding, and price the tree's wires as M5
rules_padding
set_routing_layers -signal M1-M7 -clock M5-M6
set_wire_rc -clock -layer M5

# Keep the clock gates and flops in LVT with the rest of the clock network
set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Take the page buffers off the core clock, so that the tree builder does not
# put them on a macro tree of their own. They are hung on the register tree
# once it stands.
set core_clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      lappend macro_clock_pins $iterm
      dict set macro_clock_names [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
      dict set macro_front_names [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}

# A page buffer behind a clock gate of its own is hung by the gate's clock
# pin instead, with the gate set just outside the macro's clock pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $core_clock_net || [llength [[$iterm getNet] getITerms]] != 2} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set macro_box [$inst getBBox]
    set side [expr {$pin_x - [$macro_box xMin] / double($dbu) < [$macro_box xMax] / double($dbu) - $pin_x ? -1 : 1}]
    $gate setLocation [expr {round(($pin_x + 1.5 * $side) * $dbu)}] [expr {round(($pin_y - 4.0) * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend macro_clock_pins $gate_clock
    dict set macro_clock_names [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
    dict set macro_front_names [$inst getName] [$gate getName]/CLK
    $gate_clock disconnect
  }
}
puts "cts: [llength $macro_clock_pins] page buffer clock pins taken off [$core_clock_net getName]"

# Build the trees in LVT
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
flow_build_clock_tree [flow_setting cts_max_skew 30] -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none \
  {*}[flow_setting cts_options {}]
estimate_parasitics -placement

# Clock arrival at a pin on its rising edge, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Register clock pins on the paths into and out of an instance
proc neighbour_clock_pins {name} {
  set cell [get_cells $name]
  set pins {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[regexp {/CLK$} [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    if {$clock_pin ne [get_full_name $pin] && [sta::find_pin $clock_pin] ne "NULL"} {
      lappend pins $clock_pin
    }
  }
  return [lmap name [lsort -unique $pins] {sta::find_pin $name}]
}

# Tell buffers and inverters by their first Liberty view
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc iterm_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc feed_driver {net_name} {
  [[[ord::get_db_block] findNet $net_name] getFirstOutput] getInst
}

proc feed_source {net_name} {
  [[signal_input [feed_driver $net_name]] getNet] getName
}

# Give a copy the cell and place of the driver that it stands for
proc copy_driver {copy driver} {
  replace_cell [$copy getName] [[$driver getMaster] getName]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# List the ungated nets of a clock that tree buffers drive, with their drivers
proc tree_nets {root} {
  set pending [list $root]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![is_repeater [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          lappend found [list [$output getNet] $output]
        }
      }
    }
  }
  return $found
}

# Lead of each page buffer of a group over the registers that it talks to
proc group_leads {group} {
  set leads {}
  foreach name [dict get $::macro_groups $group] {
    set pin [sta::find_pin [dict get $::macro_clock_names $name]]
    foreach scene {func_slow func_fast} {
      set mean [mean_arrival [dict get $::neighbours $name] $scene]
      dict set leads $name $scene [expr {$mean - [clock_arrival $pin $scene]}]
    }
  }
  return $leads
}

proc worst_lead {leads scene} {
  tcl::mathfunc::min {*}[lmap {name entry} $leads {dict get $entry $scene}]
}

# Where no choice reaches the fast corner's lead, the one that comes closest wins
proc lead_error {lead_at_slow lead_at_fast} {
  set short [expr {$::lead_fast - $lead_at_fast}]
  expr {abs($lead_at_slow - $::lead_slow) + ($short > 0 ? 1000 + 10 * $short : 0)}
}

proc swap_input {inst_name from to} {
  set pin $inst_name/[[[signal_input [[ord::get_db_block] findInst $inst_name]] getMTerm] getName]
  disconnect_pin $from $pin
  connect_pin $to $pin
}

# Hang the page buffers on the register tree. Each lane's four get a driver of
# their own at the middle of their clock pins, fed from the ungated tree net
# that puts them the lead ahead of the registers that they talk to, and each
# macro a buffer at its pin whose size trims its own lead. The macro's 50 ps
# hold must hold at the fast corner, where the tree shrinks to about 0.6 of
# its slow delay, so the lead is measured there too.
set lead_slow [flow_setting lead_slow_ps 95.0]
set lead_fast [flow_setting lead_fast_ps 55.0]
set driver_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set buffer_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set branch_delay 100.0

# Group the page buffers by lane and find the registers around each
set macro_groups {}
set neighbours {}
foreach name [dict keys $macro_clock_names] {
  dict lappend macro_groups [regsub {\..*$} $name ""] $name
  dict set neighbours $name [neighbour_clock_pins $name]
}

# Feed them below the root buffer's net. That net runs across the die to the
# first level, and a branch taken off it shares none of that wire with the
# registers, so its delay and any coupling on it count in full on every path
# between a page buffer and a register.
set macro_buffers {}
set feeds {}
foreach entry [tree_nets $core_clock_net] {
  lassign $entry net driver
  if {![flow_setting macro_feed_root 0] && [[signal_input [$driver getInst]] getNet] eq $core_clock_net} continue
  lappend feeds [list [$net getName] [clock_arrival [iterm_pin $driver] func_slow]]
}

dict for {group names} $macro_groups {
  # Put the driver at the middle of the group's clock pins
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  set mean_slow 0.0
  foreach name $names {
    set pin_name [dict get $macro_front_names $name]
    lassign [center [[$block findITerm $pin_name] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set mean_slow [expr {$mean_slow + [mean_arrival [dict get $neighbours $name] func_slow] / [llength $names]}]
    lappend pins $pin_name
  }
  set ranked {}
  foreach feed $feeds {
    lassign $feed net arrival
    lappend ranked [list [expr {abs($mean_slow - $arrival - $branch_delay - $lead_slow)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set feed [lindex $ranked 0 1]
  foreach pin_name $pins {
    connect_pin $feed $pin_name
  }
  insert_buffer -buffer_cell [lindex $driver_cells 0] -load_pins [lmap pin $pins {sta::find_pin $pin}] \
    -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins] - 2.0}]] \
    -buffer_name macro_clock_driver -net_name macro_clock_${group}
  set driver [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]

  # Feed the driver from a copy of the feed net's own driver instead
  # The copy stands beside that driver, takes the same input, and drives the wire to the group
  # alone, so the feed net, which most registers share, keeps the length that the tree gave it and
  # the group keeps the same number of stages. The copy is sized with the driver.
  set tap [expr {$group in [flow_setting macro_feed_tap {}]}]
  set source $driver
  if {$tap} {
    insert_buffer -buffer_cell [[[feed_driver $feed] getMaster] getName] -load_pins [list [iterm_pin [signal_input $driver]]] \
      -location [center [[feed_driver $feed] getBBox]] -buffer_name macro_clock_tap -net_name macro_clock_tap_${group}
    set source [[[[signal_input $driver] getNet] getFirstOutput] getInst]
    swap_input [$source getName] $feed [feed_source $feed]
  }

  # Give each macro its buffer just outside its pin edge
  foreach name $names {
    set iterm [$block findITerm [dict get $macro_clock_names $name]]
    lassign [center [$iterm getBBox]] pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {$pin_x - [$macro_box xMin] / double($dbu) < [$macro_box xMax] / double($dbu) - $pin_x ? -1 : 1}]
    set front [$block findITerm [dict get $macro_front_names $name]]
    if {$front ne $iterm} {
      replace_cell [[$front getInst] getName] [lindex $gate_cells 2]
      dict set macro_buffers $name [[$front getInst] getName]
      continue
    }
    insert_buffer -buffer_cell [lindex $buffer_cells 1] -load_pins [list [sta::find_pin [dict get $macro_front_names $name]]] \
      -location [list [expr {$pin_x + 3.0 * $side}] [expr {$pin_y - 1.0}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock
    dict set macro_buffers $name [[[[$front getNet] getFirstOutput] getInst] getName]
  }

  # Try the best feeds with each driver size, judged by the group's worst lead
  set best ""
  foreach candidate [lrange $ranked 0 7] {
    if {$tap} {
      swap_input [$source getName] [feed_source $feed] [feed_source [lindex $candidate 1]]
      copy_driver $source [feed_driver [lindex $candidate 1]]
    } else {
      swap_input [$driver getName] $feed [lindex $candidate 1]
    }
    set feed [lindex $candidate 1]
    set copy_cells {{}}
    if {$tap} {
      set copy_cells [lsort -unique [list [[[feed_driver $feed] getMaster] getName] BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]]
    }
    foreach copy_cell $copy_cells {
      if {$copy_cell ne ""} {
        replace_cell [$source getName] $copy_cell
      }
      foreach cell $driver_cells {
        replace_cell [$driver getName] $cell
        estimate_parasitics -placement
        set leads [group_leads $group]
        set error [lead_error [worst_lead $leads func_slow] [worst_lead $leads func_fast]]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $feed $cell $copy_cell]
        }
      }
    }
  }
  lassign $best error best_feed cell copy_cell
  if {$tap} {
    swap_input [$source getName] [feed_source $feed] [feed_source $best_feed]
    copy_driver $source [feed_driver $best_feed]
    replace_cell [$source getName] $copy_cell
    set_dont_touch [$source getName]
    puts "cts: $group page buffers fed by [$source getName], a $copy_cell beside [[feed_driver $best_feed] getName]"
  } else {
    swap_input [$driver getName] $feed $best_feed
  }
  replace_cell [$driver getName] $cell
  set_dont_touch [$driver getName]

  puts [format "cts: %s page buffers fed from %s by %s" $group $best_feed $cell]
}

# Trim each macro's lead by its buffer's size, or its clock gate's, once both groups stand
dict for {group names} $macro_groups {
  foreach name $names {
    set buffer [dict get $macro_buffers $name]
    set best ""
    set cells [expr {[string match ICG* [[[$block findInst $buffer] getMaster] getName]] ? $gate_cells : $buffer_cells}]
    foreach cell $cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set lead [dict get [group_leads $group] $name]
      set error [lead_error [dict get $lead func_slow] [dict get $lead func_fast]]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    replace_cell $buffer [lindex $best 1]
    set_dont_touch $buffer
  }
}
estimate_parasitics -placement
dict for {group names} $macro_groups {
  dict for {name lead} [group_leads $group] {
    puts [format "cts: %s by %s, %.1f ps ahead of its registers at the slow corner, %.1f at the fast one" \
      $name [[[$block findInst [dict get $macro_buffers $name]] getMaster] getName] \
      [dict get $lead func_slow] [dict get $lead func_fast]]
  }
}

# Time with the tree: the port budgets now count from its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

source flow/scenes.tcl

proc macro_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

# Hold into the page buffers at a scene: failing pins and the worst slack
proc macro_hold {scene} {
  set pins [get_pins -of_objects [macro_cells] -filter "direction == input"]
  set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -to $pins] 0] slack]
  set failing [find_timing_paths -scenes $scene -path_delay min -to $pins -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  list [llength $failing] $worst
}

# Name of the clock gate above a clock net, through buffers, or nothing
proc clock_gate_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[info exists ::gate_above([$inst getName])]} {
    return $::gate_above([$inst getName])
  }
  set gate ""
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate [$inst getName]
  } elseif {[is_repeater $inst] && [[signal_input $inst] getNet] ne "NULL"} {
    set gate [clock_gate_above [[signal_input $inst] getNet]]
  }
  set ::gate_above([$inst getName]) $gate
  return $gate
}

# Register clock pins of a clock, macros aside, sorted by the kind of branch
proc register_branches {clock} {
  set branches {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $name ""]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set gate [clock_gate_above [[$inst findITerm [regsub {^.*/} $name ""]] getNet]]
    set branch free
    if {$gate ne ""} {
      set branch [expr {[string match *dictionary* $gate] ? "dictionary" : [string match *packer* $gate] ? "packer" : "gated"}]
    }
    dict lappend branches $branch $pin
  }
  return $branches
}

# Register clock pins on port paths, clock ports and test ports aside
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    if {$clock_pin ne [get_full_name $pin] && [sta::find_pin $clock_pin] ne "NULL"} {
      lappend pins $clock_pin
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[regexp {/CLK$} [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lmap name [lsort -unique $pins] {sta::find_pin $name}]
}

# Write the timing and the clock figures of the stage
proc report_clock_stage {label file_name} {
  set file [open $file_name a]
  puts $file "== $label"
  foreach scene $::scenes {
    lassign [scene_slack $scene max] setup_worst setup_tns setup_count
    lassign [scene_slack $scene min] hold_worst hold_tns hold_count
    puts $file [format "%-10s setup WNS %8.1f TNS %9.1f (%d ends)  hold WNS %7.1f TNS %8.1f (%d ends)" \
      $scene $setup_worst $setup_tns $setup_count $hold_worst $hold_tns $hold_count]
  }
  foreach scene {func_slow func_fast} {
    lassign [macro_hold $scene] count worst
    puts $file [format "%-10s hold into the page buffers: %d pins failing, worst %.1f ps" $scene $count $worst]
  }

  # Insertion delay and spread by branch
  foreach clock {clk hclk} {
    set branches [register_branches $clock]
    foreach pin [concat {*}[dict values $branches]] {
      dict set ::register_clock [get_full_name $pin] $clock
    }
    foreach scene {func_slow func_fast} {
      set all {}
      dict for {branch pins} $branches {
        set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
        set all [concat $all $arrivals]
        puts $file [format "%-10s %-4s %-10s %5d registers, latency mean %6.1f min %6.1f max %6.1f ps" \
          $scene $clock $branch [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      }
      dict set ::clock_means $clock $scene [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      puts $file [format "%-10s %-4s all        %5d registers, latency mean %6.1f ps, spread %.1f ps" \
        $scene $clock [llength $all] [dict get $::clock_means $clock $scene] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
  }

  # Registers on port paths against their clock's mean
  set port_pins [port_register_pins]
  foreach scene {func_slow func_fast} {
    set worst {}
    foreach pin $port_pins {
      if {![dict exists $::register_clock [get_full_name $pin]]} continue
      set clock [dict get $::register_clock [get_full_name $pin]]
      set offset [expr {[clock_arrival $pin $scene] - [dict get $::clock_means $clock $scene]}]
      if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
        dict set worst $clock [list $offset [get_full_name $pin]]
      }
    }
    dict for {clock entry} $worst {
      puts $file [format "%-10s %-4s port registers: farthest %.1f ps from the mean (%s)" $scene $clock {*}$entry]
    }
  }

  # Page buffers against the registers that they talk to
  foreach cell [macro_cells] {
    set name [get_full_name $cell]
    set neighbours [neighbour_clock_pins $name]
    set clock_pin [sta::find_pin [dict get $::macro_clock_names $name]]
    set line [format "%-28s" $name]
    foreach scene {func_slow func_fast} {
      set mean [mean_arrival $neighbours $scene]
      append line [format "  %s: macro %.1f, %d registers %.1f, lead %.1f ps" $scene \
        [clock_arrival $clock_pin $scene] [llength $neighbours] $mean [expr {$mean - [clock_arrival $clock_pin $scene]}]]
    }
    puts $file $line
  }
  puts $file ""
  close $file
}

set cts_report $reports/5_cts.rpt
file delete $cts_report
report_clock_stage "after the tree" $cts_report
report_cts -out_file $reports/5_cts_tree.rpt
foreach scene {func_slow func_fast} {
  report_clock_skew -scenes $scene -digits 1 >> $reports/5_cts_tree.rpt
  report_clock_latency -scenes $scene -digits 1 >> $reports/5_cts_tree.rpt
}

# Repair setup, then hold, in every mode and corner
set setup_margin [flow_setting cts_setup_margin 10]
set hold_margin [flow_setting cts_hold_margin 10]
flow_step cts_repair
repair_timing -setup -setup_margin $setup_margin {*}[flow_setting setup_repair_options {}]
set block [ord::get_db_block]
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# Count the hold buffers, and those that stand in front of a page buffer
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_buffers [$inst getName] 1
  }
}
set macro_hold_buffers 0
foreach cell [macro_cells] {
  set inst [$block findInst [get_full_name $cell]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]} {
      incr macro_hold_buffers
      set driver_inst [$driver getInst]
      set driver "NULL"
      foreach input [$driver_inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
          set driver [[$input getNet] getFirstOutput]
        }
      }
    }
  }
}
set file [open $cts_report a]
puts $file "hold buffers: [dict size $hold_buffers] in all, $macro_hold_buffers in front of the page buffers"
puts $file ""
close $file

# Legalize the repairs with the padding kept
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_stage "after repair and legalization" $cts_report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.rpt
flow_step cts_end

write_db $results/5_cts.odb
write_def $results/5_cts.def
