# Worst setup paths by class
# A placed layout is timed with ideal clocks on estimated wires, a later one with its tree, and
# PARASITICS=extracted times a routed one on extracted wires. The classes are those of the
# specification's 1 GHz grade section.

proc say {text} {
  puts "path_groups: $text"
  flush stdout
}

if {[catch {

foreach name {LAYOUT PARASITICS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set report $::env(REPORT)
if {$parasitics ni {placement extracted}} {
  error "PARASITICS is '$parasitics', not placement or extracted"
}
if {![file isfile $layout]} {
  error "missing $layout"
}

source flow/platform.tcl
source flow/scenes.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $layout
set placed [string match *4_place* [file tail $layout]]

# Time func at the slow corner. Before the tree the clocks stay ideal.
if {$placed} {
  set ::clock_tree_built 0
  read_sdc [flow_sdc func]
  estimate_parasitics -placement
  set scene ""
} else {
  read_scenes
  if {$parasitics eq "extracted"} {
    flow_extract_for_timing $rcx_rules_file
  } else {
    estimate_parasitics -placement
  }
  set scene func_slow
}
set period [get_property [get_clocks clk] period]

# Classes, first match wins: a name is "start end", each a glob on the pin or port name
set classes {
  "input stream ports"         {{s_axis_* *} {* s_axis_tready}}
  "output stream ports"        {{m_axis_tready *} {* m_axis_t*}}
  "register port"              {{h* *} {* hrdata*} {* hready*} {* hresp} {* irq}}
  "word crossings"             {{* u_ctrl_cdc.*} {* u_stat_cdc.*} {u_ctrl_cdc.* *} {u_stat_cdc.* *}}
  "dictionary loop"            {{* *dictionary*u_icg/ENA}}
  "page buffer access"         {{*u_macro/* *} {* *u_macro/*}}
  "CRC-32"                     {{* *u_crc.*}}
  "counters"                   {{* u_stats.*}}
  "match coder and packer"     {{* *u_coder.*} {* *u_packer.*}}
  "gather"                     {{* u_gather.*}}
  "distributor and lanes"      {{* u_distributor.*} {* u_lane*}}
  "other"                      {{* *}}
}

proc class_of {start end} {
  foreach {name patterns} $::classes {
    foreach pair $patterns {
      lassign $pair start_pattern end_pattern
      if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
        return $name
      }
    }
  }
  return other
}

set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
set paths [find_timing_paths {*}$scene_option -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $period]
if {[llength $paths] == 0} {
  error "no setup path within one period of slack"
}
set threshold [expr {0.05 * $period}]
set figures {}
set count {}
set near {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  dict incr count $class
  if {$slack < $threshold} {
    dict incr near $class
  }
  if {![dict exists $figures $class] || $slack < [lindex [dict get $figures $class] 0]} {
    dict set figures $class [list $slack $start $end]
  }
}

set file [open $report w]
puts $file "Worst setup paths by class: $layout, func at the slow corner, $parasitics parasitics"
puts $file [format "clk period %.1f ps; ends below %.1f ps (5%% of the period) counted as near" $period $threshold]
puts $file ""
puts $file [format "%-24s %6s %6s %9s  %s" class ends near "WNS ps" "worst path"]
foreach {name patterns} $classes {
  if {![dict exists $figures $name]} {
    puts $file [format "%-24s %6d %6s %9s  %s" $name 0 - - "no endpoint"]
    continue
  }
  lassign [dict get $figures $name] slack start end
  set near_count [expr {[dict exists $near $name] ? [dict get $near $name] : 0}]
  puts $file [format "%-24s %6d %6d %9.1f  %s -> %s" $name [dict get $count $name] $near_count $slack $start $end]
}

# Count the SLVT cells by the class of the worst path through each
set slvt {}
set slvt_total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ![string match *_ASAP7_75t_SL [$master getName]]} continue
  incr slvt_total
  set class "no timed path"
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set through [find_timing_paths {*}$scene_option -path_delay max -through $pin -group_path_count 1]
    if {[llength $through]} {
      set path [lindex $through 0]
      set class [class_of [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    break
  }
  dict incr slvt $class
}
puts $file ""
puts $file "SLVT cells by the class of the worst path through each: $slvt_total in all"
foreach name [concat [dict keys $classes] {{no timed path}}] {
  if {[dict exists $slvt $name]} {
    puts $file [format "  %-24s %6d" $name [dict get $slvt $name]]
  }
}
close $file
say "[llength $paths] ends sorted into classes, written to $report"
say "PASS"

} message]} {
  say "cannot report: $message"
  say "FAIL (the report could not be made)"
  exit 1
}
