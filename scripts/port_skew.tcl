# Clock arrival at the port registers and the page buffers

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/ocana_cmp/final.odb"}]
set macro_lead_ps [expr {[info exists ::env(PORT_SKEW_LEAD_PS)] && $::env(PORT_SKEW_LEAD_PS) ne "" ? $::env(PORT_SKEW_LEAD_PS) : 50.0}]
set started [clock seconds]

proc say {text} {
  puts "port_skew: $text"
  flush stdout
}

proc cannot_check {text} {
  say "cannot check: $text"
  say "FAIL (the timing could not run)"
  exit 2
}

# Clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
    cannot_check "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc instance_of {pin} {
  regsub {/[^/]+$} [get_full_name $pin] ""
}

proc is_block {name} {
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Stop with a verdict on any error, so that a crash never reads as a pass
if {[catch {

  if {$corner ni {slow fast}} {
    cannot_check "corner '$corner' is neither slow nor fast"
  }
  if {![file exists $layout]} {
    cannot_check "missing $layout"
  }
  if {![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)]} {
    cannot_check "PLATFORM_DIR names no platform"
  }
  set platform_dir $::env(PLATFORM_DIR)
  if {![info exists ::env(FLOW_HOOKS)] || ![file isfile $::env(FLOW_HOOKS)]} {
    cannot_check "FLOW_HOOKS names no hooks file"
  }
  source $::env(FLOW_HOOKS)
  source flow/settings.tcl
  set lib_dir $platform_dir/lib/NLDM

  # Read the corner's libraries and the routed layout
  set corner_code [dict get {slow SS fast FF} $corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*]
      if {[llength $library] != 1} {
        cannot_check "no single $group $vt library at $corner_code"
      }
      read_liberty $library
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  if {[file extension $layout] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_def $layout
  } else {
    read_db $layout
  }
  say "$layout at the $corner corner ($corner_code)"

  # Time the functional mode on extracted parasitics
  set ::clock_tree_built 1
  read_sdc [flow_sdc func]
  flow_extract_for_timing $platform_dir/rcx_patterns.rules
  say "parasitics extracted"

  if {[info exists ::env(PORT_SKEW_CASE)] && $::env(PORT_SKEW_CASE) ne ""} {
    say "applying the case $::env(PORT_SKEW_CASE)"
    source $::env(PORT_SKEW_CASE)
  }

  # Collect the register clock pins of each clock, macros and clock gates aside
  set sinks {}
  set clock_of {}
  foreach clock {clk hclk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells [instance_of $pin]]
      if {[is_block [instance_of $pin]] || [string match ICG* [get_property $cell ref_name]]} continue
      dict set sinks $clock [instance_of $pin] [arrival $pin]
      dict set clock_of [instance_of $pin] $clock
    }
    if {![dict exists $sinks $clock]} {
      cannot_check "no register on $clock"
    }
  }

  # Report the insertion delay of each clock
  set means {}
  set summary {}
  foreach clock {clk hclk} {
    set arrivals [dict values [dict get $sinks $clock]]
    set average [mean $arrivals]
    dict set means $clock $average
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    say [format "%-4s insertion delay %6.1f ps mean, %6.1f to %6.1f ps over %d registers (spread %.1f ps)" \
      $clock $average $low $high [llength $arrivals] [expr {$high - $low}]]
    lappend summary [format "%s insertion %.1f ps" $clock $average]
  }

  # Compare the registers on port paths with their clock's mean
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
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set name [instance_of $pin]
    if {[dict exists $clock_of $name]} {
      dict set port_registers $name 1
    }
  }
  foreach clock {clk hclk} {
    set farthest ""
    set count 0
    dict for {name _} $port_registers {
      if {[dict get $clock_of $name] ne $clock} continue
      incr count
      set offset [expr {[dict get $sinks $clock $name] - [dict get $means $clock]}]
      if {$farthest eq "" || abs($offset) > abs([lindex $farthest 0])} {
        set farthest [list $offset $name]
      }
    }
    if {$count == 0} {
      cannot_check "no register on a port path of $clock"
    }
    say [format "%-4s port registers: %d, farthest %+.1f ps from the mean (%s)" $clock $count {*}$farthest]
    lappend summary [format "%s port registers within %.1f ps of the mean" $clock [expr {abs([lindex $farthest 0])}]]
  }

  # Measure each page buffer's lead over the registers that it talks to
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if {[llength $macros] == 0} {
    cannot_check "no page buffer found"
  }
  set leads {}
  set late_macros {}
  foreach cell $macros {
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      cannot_check "$name has [llength $clock_pin] clock pins"
    }
    set neighbours {}
    set into [get_pins -of_objects $cell -filter "direction == input"]
    set from [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [concat [get_fanin -to $into -startpoints_only] [get_fanout -from $from -endpoints_only]] {
      set other [instance_of $pin]
      if {[dict exists $clock_of $other] && [dict get $clock_of $other] eq "clk"} {
        dict set neighbours $other [dict get $sinks clk $other]
      }
    }
    if {[dict size $neighbours] == 0} {
      cannot_check "$name talks to no register"
    }
    set macro_arrival [arrival $clock_pin]
    set lead [expr {[mean [dict values $neighbours]] - $macro_arrival}]
    dict set leads $name $lead
    set state ok
    if {$corner eq "fast" && $lead < $macro_lead_ps} {
      set state MISS
      lappend late_macros $name
    }
    say [format "  %-24s clock %6.1f ps, %3d registers at %6.1f ps, %5.1f ps early  %s" $name $macro_arrival \
      [dict size $neighbours] [mean [dict values $neighbours]] $lead $state]
  }
  set least [tcl::mathfunc::min {*}[dict values $leads]]
  set most [tcl::mathfunc::max {*}[dict values $leads]]
  set bound [expr {$corner eq "fast" ? [format "at least %.0f ps" $macro_lead_ps] : "no bound at this corner"}]
  set figures [format "page buffers %.1f to %.1f ps early (%s), %s, %d s" $least $most $bound [join $summary ", "] \
    [expr {[clock seconds] - $started}]]

  if {[llength $late_macros]} {
    say "FAIL $corner corner: [llength $late_macros] of [llength $macros] page buffers less than $macro_lead_ps ps early; $figures"
    exit 1
  }
  say "PASS $corner corner: $figures"
  exit 0

} message]} {
  cannot_check $message
}
