# Timing with the reserved tracks filled

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/ocana_cmp/final.odb"}]
set work [expr {[info exists ::env(AGGRESSOR_WORK)] ? $::env(AGGRESSOR_WORK) : "build/aggressor"}]
set case [expr {[info exists ::env(AGGRESSOR_CASE)] ? $::env(AGGRESSOR_CASE) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Opposite switching doubles a coupling, and switching alongside cancels it.
# The late factor serves setup and the capture clock of hold, the early one
# the launch clock and data of hold.
set late_factor [expr {[info exists ::env(AGGRESSOR_LATE_FACTOR)] ? $::env(AGGRESSOR_LATE_FACTOR) : 2.0}]
set early_factor [expr {[info exists ::env(AGGRESSOR_EARLY_FACTOR)] ? $::env(AGGRESSOR_EARLY_FACTOR) : 0.0}]

set hold_ports [expr {[info exists ::env(AGGRESSOR_HOLD_PORTS)] ? $::env(AGGRESSOR_HOLD_PORTS) : 1}]
set port_shifts [dict create]
set diagnosed_paths [expr {[info exists ::env(AGGRESSOR_DIAGNOSIS)] ? $::env(AGGRESSOR_DIAGNOSIS) : 0}]

set changed_paths 5
set credit_window 200.0
set started [clock seconds]

proc say {text} {
  puts "aggressor_timing: $text"
  flush stdout
}

proc cannot_check {text} {
  say "cannot check: $text"
  say "FAIL (the timing could not run)"
  exit 2
}

# Port budgets count from a register pin inside the block, which stands for
# the chip's register at the far end of the port. The bus wires over this
# block don't couple into the chip's clock, so the far end keeps the time that
# the layout as routed gives it: each port's arrival or required time is moved
# back by its shift from the empty layout. Returns the change of a path's slack.
proc port_shift {scene side start end} {
  set shift 0.0
  foreach {pin kind} [list $start in $end out] {
    if {[string first / $pin] >= 0 || ![dict exists $::port_shifts $scene $side $kind $pin]} continue
    set shift [expr {$shift + [dict get $::port_shifts $scene $side $kind $pin]}]
  }
  return $shift
}

# Arrival time at each input port and required time at each output port
proc port_times {} {
  set times [dict create]
  foreach scene $::scenes {
    foreach side {max min} {
      foreach object [all_inputs] {
        set port [get_full_name $object]
        set path [lindex [find_timing_paths -scenes $scene -path_delay $side -from $object -group_path_count 1] 0]
        if {$path eq ""} continue
        dict set times $scene $side in $port [get_property [lindex [get_property $path points] 0] arrival]
      }
      foreach object [all_outputs] {
        set port [get_full_name $object]
        set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to $object -group_path_count 1] 0]
        if {$path eq ""} continue
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set slack [get_property $path slack]
        dict set times $scene $side out $port \
          [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
    }
  }
  return $times
}

# Slack change that holds each port's far end at its empty-layout time
proc port_shifts_from {empty filled} {
  set shifts [dict create]
  dict for {scene sides} $filled {
    dict for {side kinds} $sides {
      dict for {kind ports} $kinds {
        dict for {port time} $ports {
          if {![dict exists $empty $scene $side $kind $port]} continue
          set moved [expr {[dict get $empty $scene $side $kind $port] - $time}]
          # Setup counts an input's arrival and an output's required time
          # against the slack with opposite signs, and hold the other way round
          set sign [expr {($kind eq "in") == ($side eq "max") ? -1.0 : 1.0}]
          dict set shifts $scene $side $kind $port [expr {$sign * $moved}]
        }
      }
    }
  }
  return $shifts
}

# Worst slack of each endpoint of a scene, and whether that path starts at a
# port. Where the ports are held at their empty-layout times, the worst path
# from a register to an endpoint that a port reaches is looked up as well.
proc endpoint_slacks {scene side} {
  set slacks [dict create]
  set found {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  foreach entry $found {
    lassign $entry name start slack
    set from_port [expr {[string first / $start] < 0}]
    set slack [expr {$slack + [port_shift $scene $side $start $name]}]
    if {$from_port && [dict size $::port_shifts]} {
      set others {}
      foreach other [find_timing_paths -scenes $scene -path_delay $side -to [timing_object $name] \
          -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        lappend others [list [get_full_name [get_property $other startpoint]] [get_property $other slack]]
      }
      set register_found 0
      foreach other $others {
        lassign $other other_start other_slack
        set other_slack [expr {$other_slack + [port_shift $scene $side $other_start $name]}]
        if {$other_slack < $slack} {
          set slack $other_slack
          set from_port [expr {[string first / $other_start] < 0}]
        }
        if {[string first / $other_start] >= 0} {
          set register_found 1
          break
        }
      }
      # Without a register among the 50, the last path's own slack bounds the rest
      if {!$register_found && [llength $others] == 50} {
        set slack [expr {min($slack, [lindex $others end 1])}]
      }
    }
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $from_port]
    }
  }
  return $slacks
}

proc worst {slacks {registers_only 0}} {
  set least ""
  dict for {name entry} $slacks {
    lassign $entry slack from_port
    if {$registers_only && $from_port} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc failing {slacks} {
  set count 0
  dict for {name entry} $slacks {
    if {[lindex $entry 0] < 0} {
      incr count
    }
  }
  return $count
}

# Setup without the credit for the shared clock path. Launch and capture are
# different edges, so a bus can hit the shared path differently at each.
proc setup_uncredited {} {
  set ::sta_crpr_enabled 0
  set result [dict create]
  foreach scene $::scenes {
    dict set result $scene [worst [endpoint_slacks $scene max]]
  }
  set ::sta_crpr_enabled 1
  return $result
}

# Worst setup paths of a scene with their credit for the shared clock path
proc setup_credits {scene args} {
  set file $::work/setup_credits.rpt
  report_checks -scenes $scene -path_delay max {*}$args -format full_clock -digits 2 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
    set credit 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> credit
    lappend paths [list $start $end $slack $credit]
  }
  return $paths
}

proc timing_object {name} {
  foreach kind {get_ports get_cells get_pins} {
    set found [$kind -quiet $name]
    if {[llength $found]} {
      return $found
    }
  }
  error "no port, instance or pin $name"
}

proc time_scenes {} {
  set result [dict create]
  foreach scene $::scenes {
    foreach side {max min} {
      dict set result $scene $side [endpoint_slacks $scene $side]
    }
  }
  return $result
}

# Follow a clock pin back through buffers, inverters and clock gates
proc clock_nets_to {pin_name} {
  set block [ord::get_db_block]
  set nets {}
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    return $nets
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return $nets
  }
  set iterm [$inst findITerm $term_name]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    lappend nets [plain [$net getName]]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set iterm NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
  }
  return $nets
}

# Victim nets of a path, largest coupling first, with their part in it
proc path_victims {path} {
  set found {}
  set start [get_full_name [get_property $path startpoint]]
  foreach net [clock_nets_to $start] {
    dict set found $net "launch clock"
  }
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      set name [plain [get_full_name $net]]
      if {![dict exists $found $name]} {
        dict set found $name data
      }
    }
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne ""} {
    foreach net [clock_nets_to [get_full_name $clock_pin]] {
      if {![dict exists $found $net]} {
        dict set found $net "capture clock"
      }
    }
  }
  set listed {}
  dict for {net part} $found {
    if {[dict exists $::coupling $net]} {
      if {[dict exists $::trunk_names $net]} {
        append part " trunk"
      }
      lappend listed [list $net $part [dict get $::coupling $net]]
    }
  }
  lsort -real -decreasing -index 2 $listed
}

# Length of a net's M6 wire on the tracks beside reserved ones, in um
proc beside_reserved_um {net} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  flow_foreach_wire_shape shape $wire {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
    set centre [expr {([$shape yMin] + [$shape yMax]) / 2 - $first}]
    if {$centre % $pitch == 0 && ($centre / $pitch) % 5 in {1 4}} {
      incr length [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
  expr {$length / double([$block getDbUnitsPerMicron])}
}

# Class of a victim net: the clock root (the port's net and the first
# buffer's), a trunk (root to the last buffer), a leaf (last buffer to the
# sinks) or data
proc net_classes {} {
  set block [ord::get_db_block]
  set classes [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      set net [$bterm getNet]
      dict set classes [plain [$net getName]] root
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![rules_is_repeater [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            dict set classes [plain [[$output getNet] getName]] root
          }
        }
      }
    }
  }
  foreach name [dict keys $::trunk_names] {
    if {![dict exists $classes $name]} {
      dict set classes $name trunk
    }
  }
  foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {![dict exists $classes $name] && [$net getSigType] eq "CLOCK"} {
      dict set classes $name leaf
    }
  }
  return $classes
}

proc total_of {totals args} {
  expr {[dict exists $totals {*}$args] ? [dict get $totals {*}$args] : 0.0}
}

proc class_of {name} {
  expr {[dict exists $::classes $name] ? [dict get $::classes $name] : "data"}
}

# Slack of one path, start to end, on the parasitics read last
proc path_slack {scene side start end} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -from [timing_object $start] \
    -to [timing_object $end] -group_path_count 1] 0]
  expr {$path eq "" ? "" : [get_property $path slack]}
}

# Credit for the shared clock path of one path, on the parasitics read last
proc path_credit {scene side start end} {
  set file $::work/credit.rpt
  report_checks -scenes $scene -path_delay $side -from [timing_object $start] -to [timing_object $end] \
    -format full_clock -digits 2 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  return $credit
}

# Time the worst paths of each scene with the couplings of one class of
# victim nets at a time, and with none, and write where the loss comes from
proc diagnose {count} {
  set ::classes [net_classes]
  set class_names {root trunk leaf data}
  say "diagnosing the $count worst paths of each scene and check"
  read_spef -max -coupling_reduction_factor $::late_factor $::work/filled.spef
  read_spef -min -coupling_reduction_factor $::early_factor $::work/filled.spef

  # Take the worst paths on the filled parasitics
  set worst_paths {}
  foreach scene $::scenes {
    foreach side {max min} {
      set from_registers 0
      set taken 0
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count [expr {50 * $count}] \
          -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set register [expr {[string first / $start] >= 0}]
        if {$taken >= $count && ($side eq "max" || !$register || $from_registers >= $count / 2)} continue
        incr taken
        incr from_registers $register
        set end [get_full_name [get_property $path endpoint]]
        set victims [lrange [path_victims $path] 0 3]
        lappend worst_paths [list $scene $side $start $end [get_property $path slack] \
          [path_credit $scene $side $start $end] $victims]
      }
    }
  }

  # Time them with one class coupled at a time
  set spefs [dict create none $::work/filled_none.spef all $::work/filled.spef]
  foreach class $class_names {
    set kept [dict create]
    dict for {name value} $::coupling {
      if {[class_of $name] eq $class} {
        dict set kept $name 1
      }
    }
    aggressors_split $::work/filled_extracted.spef $::work/filled_$class.spef $kept
    dict set spefs $class $::work/filled_$class.spef
  }
  aggressors_split $::work/filled_extracted.spef $::work/filled_none.spef [dict create {} none]
  set slacks [dict create]
  foreach variant [concat {none} $class_names {empty}] {
    if {$variant eq "empty"} {
      read_spef $::work/empty.spef
    } else {
      read_spef -max -coupling_reduction_factor $::late_factor [dict get $spefs $variant]
      read_spef -min -coupling_reduction_factor $::early_factor [dict get $spefs $variant]
    }
    foreach path $worst_paths {
      lassign $path scene side start end
      dict set slacks $variant $scene $side $start $end [path_slack $scene $side $start $end]
      if {$variant eq "empty"} {
        dict set slacks credit $scene $side $start $end [path_credit $scene $side $start $end]
      }
    }
    say "timed the worst paths with couplings: $variant"
  }

  # Write the table of each scene and check
  set file [open $::work/aggressor_diagnosis.rpt w]
  puts $file "Loss of the worst paths with the reserved tracks filled, split by the class of the coupled nets"
  puts $file "Each class column is the slack with only that class's couplings less the slack with none, in ps."
  puts $file "Credit is the timer's clock reconvergence credit, empty layout / filled layout, in ps.\n"
  set totals [dict create]
  foreach scene $::scenes {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      puts $file "$scene $check"
      puts $file [format "  %-46s %7s %7s %7s %6s %6s %6s %6s %13s  %s" endpoint empty filled none \
        root trunk leaf data credit "most coupled nets on the path"]
      foreach path $worst_paths {
        lassign $path path_scene path_side start end slack credit victims
        if {$path_scene ne $scene || $path_side ne $side} continue
        set none [dict get $slacks none $scene $side $start $end]
        set parts {}
        foreach class $class_names {
          set value [dict get $slacks $class $scene $side $start $end]
          set part [expr {$value eq "" || $none eq "" ? 0.0 : $value - $none}]
          lappend parts $part
          dict set totals $scene $side $class [expr {[total_of $totals $scene $side $class] + $part}]
        }
        set nets [join [lmap victim $victims {
          format "%s %s %s %.1f" [lindex $victim 0] [class_of [lindex $victim 0]] [lindex $victim 1] [lindex $victim 2]
        }] "; "]
        set empty_slack [dict get $slacks empty $scene $side $start $end]
        puts $file [format "  %-46s %7s %7.1f %7s %6.1f %6.1f %6.1f %6.1f %6.1f/%-6.1f  %s" \
          [string range $end 0 45] [expr {$empty_slack eq "" ? "-" : [format %.1f $empty_slack]}] $slack \
          [expr {$none eq "" ? "-" : [format %.1f $none]}] {*}$parts \
          [dict get $slacks credit $scene $side $start $end] $credit $nets]
        puts $file "      from $start"
      }
      set line [format "  sum over these paths, ps: root %.1f, trunk %.1f, leaf %.1f, data %.1f" \
        {*}[lmap class $class_names {total_of $totals $scene $side $class}]]
      puts $file "$line\n"
      say "$scene $check$line"
    }
  }
  close $file

}

# Stop with a verdict on any error, so that a crash never reads as a pass
if {[catch {

  # Check the inputs
  if {![file exists $layout]} {
    cannot_check "missing $layout"
  }
  if {$case ne "" && ![file exists $case]} {
    cannot_check "missing case $case"
  }
  file mkdir $work

  # Read the routed layout with both corners and both modes
  source flow/platform.tcl
  source flow/rules.tcl
  source flow/aggressors.tcl
  set_thread_count $threads
  if {[file extension $layout] eq ".def"} {
    read_def $layout
  } else {
    read_db $layout
  }
  say "read $layout"

  # Read the fast corner and define the scenes as the routing stage does
  source flow/scenes.tcl
  read_scenes

  # Time the layout as routed, reserved tracks empty
  flow_extract_for_timing $rcx_rules_file
  write_spef $work/empty.spef
  set empty [time_scenes]
  set empty_uncredited [setup_uncredited]
  set empty_port_times [port_times]
  say "timed with the reserved tracks empty"

  # List the clock trunks before the copy gets its ports
  set trunks [rules_clock_trunk_nets]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [plain [$net getName]] 1
  }

  # Fill the reserved tracks of a copy
  set aggressors [aggressors_add]
  say "[llength $aggressors] aggressor wires on the reserved M6 and M7 tracks"
  if {$case ne ""} {
    say "applying the case $case"
    source $case
  }
  write_db $work/filled.odb

  # Extract the copy with every coupling kept
  flow_extract_with_couplings $rcx_rules_file
  write_spef $work/filled_extracted.spef
  set victims [aggressors_split $work/filled_extracted.spef $work/filled.spef]
  set coupling [dict create]
  dict for {net parts} $victims {
    dict set coupling $net [expr {[dict get $parts M6] + [dict get $parts M7]}]
  }
  set coupling_total [tcl::mathop::+ 0.0 {*}[dict values $coupling]]
  say [format "%d victim nets, %.1f fF of coupling to the aggressors" [dict size $coupling] $coupling_total]

  # Time the copy with the couplings to the aggressors scaled
  read_spef -max -coupling_reduction_factor $late_factor $work/filled.spef
  read_spef -min -coupling_reduction_factor $early_factor $work/filled.spef
  set filled_ports_moved [time_scenes]
  if {$hold_ports} {
    set port_shifts [port_shifts_from $empty_port_times [port_times]]
    set filled [time_scenes]
  } else {
    set filled $filled_ports_moved
  }
  set filled_uncredited [setup_uncredited]
  set filled_credits [dict create]
  foreach scene $scenes {
    set window [expr {[worst [dict get $filled $scene max]] + $credit_window}]
    dict set filled_credits $scene [setup_credits $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $window]
  }
  say "timed with the reserved tracks filled, late factor $late_factor, early factor $early_factor"

  # Compare worst slack and failing endpoints
  set report [open $work/aggressor_timing.rpt w]
  puts $report "Layout $layout, reserved tracks filled with [llength $aggressors] aggressor wires"
  puts $report "Coupling to the aggressors scaled by $late_factor on late and $early_factor on early parasitics\n"
  set table [format "%-11s %-5s %10s %10s %8s %12s %12s %18s" scene check "empty ps" "filled ps" change \
    "empty fails" "filled fails" "filled, from flops"]
  puts $report $table
  say $table
  set negative {}
  set summary {}
  foreach scene $scenes {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set before [dict get $empty $scene $side]
      set after [dict get $filled $scene $side]
      set worst_before [worst $before]
      set worst_after [worst $after]
      set line [format "%-11s %-5s %10.1f %10.1f %+8.1f %12d %12d %18.1f" $scene $check $worst_before $worst_after \
        [expr {$worst_after - $worst_before}] [failing $before] [failing $after] [worst $after 1]]
      puts $report $line
      say $line
      lappend summary [format "%s %s %.1f/%.1f" $scene $check $worst_after $worst_before]
      if {$worst_before < 0 || $worst_after < 0} {
        lappend negative "$scene $check"
      }
    }
  }

  # Show the reading with the ports' far ends moved along with the block's clock
  if {$hold_ports} {
    set line "ports' far ends held at their empty-layout times; shift of the slack, ps:"
    foreach scene $scenes {
      foreach side {max min} {
        set values {}
        foreach kind {in out} {
          if {[dict exists $port_shifts $scene $side $kind]} {
            lappend values {*}[dict values [dict get $port_shifts $scene $side $kind]]
          }
        }
        if {[llength $values]} {
          append line [format " %s %s %.1f to %.1f," $scene [dict get {max setup min hold} $side] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
      }
    }
    puts $report "\n[string trimright $line ,]"
    say [string trimright $line ,]
    set line "WNS with the ports' far ends moved with the bus wires, filled ps:"
    foreach scene $scenes {
      foreach side {max min} {
        append line [format " %s %s %.1f," $scene [dict get {max setup min hold} $side] \
          [worst [dict get $filled_ports_moved $scene $side]]]
      }
    }
    puts $report [string trimright $line ,]
    say [string trimright $line ,]
  }

  set line "setup WNS without clock reconvergence credit, empty/filled ps:"
  foreach scene $scenes {
    append line [format " %s %.1f/%.1f" $scene [dict get $empty_uncredited $scene] [dict get $filled_uncredited $scene]]
  }
  puts $report "\n$line"
  say $line

  # List the endpoints that lost most, with the victim nets on their paths
  set paths_report $work/aggressor_paths.rpt
  file delete $paths_report
  set listed_ends {}
  foreach scene $scenes {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set before [dict get $empty $scene $side]
      set changes {}
      dict for {name entry} [dict get $filled $scene $side] {
        if {[dict exists $before $name]} {
          lassign $entry slack from_port
          set slack_before [lindex [dict get $before $name] 0]
          lappend changes [list $name $slack_before $slack [expr {$slack - $slack_before}] \
            [expr {$from_port ? "from a port" : "from a register"}]]
        }
      }
      set by_slack [lsort -real -increasing -index 2 $changes]
      set worst_ends [lrange $by_slack 0 2]
      set first_register [lsearch -exact -index 4 $by_slack "from a register"]
      if {$first_register > 2} {
        lappend worst_ends [lindex $by_slack $first_register]
      }
      set changes [lsort -real -increasing -index 3 $changes]
      say [format "%-11s %-5s most changed %s %.1f -> %.1f ps, worst %s %.1f -> %.1f ps" $scene $check \
        {*}[lrange [lindex $changes 0] 0 2] {*}[lrange [lindex $worst_ends 0] 0 2]]
      puts $report "\n$scene $check, worst endpoints"
      foreach change $worst_ends {
        puts $report [format "  %-56s %8.1f -> %8.1f ps (%+.1f) %s" {*}$change]
      }
      puts $report "$scene $check, the worst endpoint and those that lost most, with the nets on their paths most coupled to the aggressors"
      set listed [lrange $worst_ends 0 0]
      if {$first_register > 0} {
        lappend listed [lindex $by_slack $first_register]
      }
      foreach change [concat $listed [lrange $changes 0 [expr {$changed_paths - 1}]]] {
        lassign $change name slack_before slack_after delta start
        puts $report [format "  %-56s %8.1f -> %8.1f ps (%+.1f) %s" $name $slack_before $slack_after $delta $start]
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
          set endpoint [get_ports -quiet $name]
        }
        set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to $endpoint -group_path_count 1] 0]
        if {$path ne ""} {
          foreach victim [lrange [path_victims $path] 0 3] {
            puts $report [format "      %-50s %-20s %6.2f fF" {*}$victim]
          }
        }
        report_checks -scenes $scene -path_delay $side -to $endpoint -format full_clock_expanded \
          -fields {capacitance slew} -digits 1 >> $paths_report
        lappend listed_ends [list $scene $side $endpoint]
      }
    }
  }

  # Go back to the empty layout's parasitics and report the same endpoints
  read_spef $work/empty.spef
  set empty_paths_report $work/aggressor_paths_empty.rpt
  file delete $empty_paths_report
  foreach listed $listed_ends {
    lassign $listed scene side endpoint
    report_checks -scenes $scene -path_delay $side -to $endpoint -format full_clock_expanded \
      -fields {capacitance slew} -digits 1 >> $empty_paths_report
  }

  # Hold the setup credit for the shared clock path to what the empty layout
  # gives the same path. The timer credits the whole late and early spread
  # there, but launch and capture are different edges, which a bus can hit
  # differently.
  set line "setup WNS with the shared clock path credited as in the empty layout, filled ps:"
  set held_ends {}
  foreach scene $scenes {
    set held ""
    set held_end ""
    set lookups 0
    set candidates [lmap path [dict get $filled_credits $scene] {list {*}$path [expr {[lindex $path 2] - [lindex $path 3]}]}]
    foreach path [lsort -real -increasing -index 4 $candidates] {
      lassign $path start end slack credit least
      set shift [port_shift $scene max $start $end]
      if {$held ne "" && $least + $shift >= $held} continue
      set value [expr {$slack + $shift}]
      if {$credit > 0} {
        incr lookups
        set same [setup_credits $scene -from [timing_object $start] -to [timing_object $end]]
        set credit_before [expr {[llength $same] ? [lindex $same 0 3] : 0.0}]
        if {$credit > $credit_before} {
          set value [expr {$slack - ($credit - $credit_before)}]
        }
      }
      if {$held eq "" || $value < $held} {
        set held $value
        set held_end $end
      }
    }
    append line [format " %s %.1f" $scene $held]
    lappend held_ends [format "  %-11s %s (%d of %d paths looked up)" $scene $held_end $lookups \
      [llength [dict get $filled_credits $scene]]]
    lappend summary [format "%s setup held %.1f" $scene $held]
    if {$held < 0} {
      lappend negative "$scene setup with the shared clock path held"
    }
  }
  puts $report "\n$line, over the paths within $credit_window ps of the worst, ending at"
  puts $report [join $held_ends \n]
  say $line

  # Rank the clock nets by their coupling to the aggressors
  set block [ord::get_db_block]
  set net_of [dict create]
  foreach net [$block getNets] {
    dict set net_of [plain [$net getName]] $net
  }
  set clock_victims {}
  set coupled_trunks 0
  set beside_trunks 0
  set beside_others 0
  dict for {name total} $coupling {
    if {![dict exists $net_of $name] || [[dict get $net_of $name] getSigType] ne "CLOCK"} continue
    set net [dict get $net_of $name]
    set trunk [dict exists $trunk_names $name]
    set beside [beside_reserved_um $net]
    if {$trunk} {
      incr coupled_trunks
      if {$beside > 0} {
        incr beside_trunks
      }
    } elseif {$beside > 0} {
      incr beside_others
    }
    set parts [dict get $victims $name]
    lappend clock_victims [list $name [expr {$trunk ? "trunk" : "clock"}] $total [dict get $parts M6] \
      [dict get $parts M7] $beside]
  }
  set clock_victims [lsort -real -decreasing -index 2 $clock_victims]
  set line [format "%d clock nets couple to the aggressors, %d of them of the %d trunks; M6 wire beside a reserved track on %d trunks and %d other clock nets" \
    [llength $clock_victims] $coupled_trunks [llength $trunks] $beside_trunks $beside_others]
  say $line
  puts $report "\n$line"
  puts $report [format "  %-40s %-6s %8s %8s %8s %12s" net kind "fF" "to M6" "to M7" "um beside"]
  foreach victim [lrange $clock_victims 0 19] {
    puts $report [format "  %-40s %-6s %8.2f %8.2f %8.2f %12.2f" {*}$victim]
  }

  # Rank all nets likewise
  puts $report "\nNets most coupled to the aggressors"
  set ranked [lsort -real -decreasing -index 1 [lmap {name total} $coupling {list $name $total}]]
  foreach victim [lrange $ranked 0 19] {
    puts $report [format "  %-50s %8.2f fF" {*}$victim]
  }
  close $report

  # Split the loss of the worst paths by the class of the coupled nets
  if {$diagnosed_paths > 0} {
    diagnose $diagnosed_paths
  }

  # Give the verdict
  set figures [format "WNS filled/empty ps: %s; %d aggressor wires, %d victim nets, factors %s late and %s early, %d s" \
    [join $summary ", "] [llength $aggressors] [dict size $coupling] $late_factor $early_factor \
    [expr {[clock seconds] - $started}]]
  if {[llength $negative]} {
    say "FAIL negative slack in [join $negative {, }]; $figures"
    exit 1
  }
  say "PASS $figures"
  exit 0

} message]} {
  cannot_check $message
}
