# Integration check of the hand-off views

set step [expr {[info exists ::env(INTEGRATION_STEP)] ? $::env(INTEGRATION_STEP) : "top"}]
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set work [expr {[info exists ::env(INTEGRATION_WORK)] ? $::env(INTEGRATION_WORK) : "build/handoff_work/integration"}]
set corners [expr {[info exists ::env(INTEGRATION_CORNERS)] ? $::env(INTEGRATION_CORNERS) : "slow fast"}]
set case [expr {[info exists ::env(INTEGRATION_CASE)] ? $::env(INTEGRATION_CASE) : ""}]
set corner_codes {slow SS typical TT fast FF}
set tolerance_share 0.02
set tolerance_ps 3.0
set started [clock seconds]

proc say {text} {
  puts "integration_check: $text"
  flush stdout
}

proc cannot_check {text} {
  say "cannot check: $text"
  say "FAIL (the check could not run)"
  exit 2
}

# Port groups, each with its direction and clock
set port_groups {
  {s_axis inputs}  input  clk  {s_axis_tdata* s_axis_tvalid s_axis_tlast}
  {m_axis_tready}  input  clk  {m_axis_tready}
  {AHB inputs}     input  hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}
  {m_axis outputs} output clk  {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}
  {s_axis_tready}  output clk  {s_axis_tready}
  {AHB outputs}    output hclk {hrdata* hreadyout hresp}
  {irq}            output hclk {irq}
}

# Measure each port as a timing model gives it, with its data path delay.
# A port that reaches no check of its clock gets no figure.
proc port_figures {scene_args} {
  set figures {}
  foreach {group direction clock patterns} $::port_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$direction eq "input"} {
        set checks {max setup min hold}
        set endpoint_args [list -from $port]
      } else {
        set checks {max late min early}
        set endpoint_args [list -to $port]
      }
      foreach {side check} $checks {
        set path [lindex [find_timing_paths {*}$endpoint_args -path_delay $side -path_group $clock {*}$scene_args] 0]
        if {$path eq ""} continue
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set last [get_property [lindex $points end] arrival]
        set slack [get_property $path slack]
        switch $check {
          setup { set value [expr {$period - $slack - $first}] }
          hold { set value [expr {$first - $slack}] }
          default { set value $last }
        }
        dict set figures $group $check $name [list $value [expr {$last - $first}]]
      }
    }
  }
  return $figures
}

# Launch and capture every port at its clock's edge
proc constrain_ports {} {
  foreach {group direction clock patterns} $::port_groups {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $patterns]
    } else {
      set_output_delay 0 -clock $clock [get_ports $patterns]
    }
  }
}

# Format a figure in ps, or a dash for none
proc dash {text} {
  if {$text eq ""} {
    return -
  }
  return $text
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}

# Read the clock latency report as {clock {min max}}, rising edges
proc clock_latencies {args} {
  with_output_to_variable text {report_clock_latency {*}$args}
  set latencies {}
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies $clock [list $early $late]
    }
  }
  return $latencies
}

# Stop with a verdict on any error, so that a crash never reads as a pass
if {[catch {

if {![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)]} {
  cannot_check "PLATFORM_DIR names no platform"
}
set platform_dir $::env(PLATFORM_DIR)
file mkdir $work

# The implementation's functional constraints and its clock periods
source flow/settings.tcl
set func_sdc [flow_sdc func]
if {![file isfile $func_sdc]} {
  cannot_check "missing $func_sdc"
}
proc sdc_clock_period {name} {
  set source [open $::func_sdc r]
  set text [read $source]
  close $source
  if {![regexp -line "^\\s*create_clock -name $name -period (\\S+) " $text -> period]} {
    cannot_check "$::func_sdc creates no clock $name with a period"
  }
  return $period
}

if {$step eq "block"} {

  # Read the corner's libraries, the netlist and its parasitics
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  if {![dict exists $corner_codes $corner]} {
    cannot_check "CORNER is '$corner', not one of [dict keys $corner_codes]"
  }
  set code [dict get $corner_codes $corner]
  set netlist $handoff/ocana_cmp.v
  set spef $handoff/ocana_cmp_$corner.spef
  foreach view [list $netlist $spef] {
    if {![file exists $view]} {
      cannot_check "missing $view"
    }
  }
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128} {
    read_lef $platform_dir/lef/$lef.lef
  }
  set lib_dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*]
      if {[llength $library] != 1} {
        cannot_check "no single $group $vt library at $code"
      }
      read_liberty $library
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_verilog $netlist
  link_design ocana_cmp
  read_spef $spef
  say "block: $netlist with $spef at the $corner corner ($code)"

  # Time the functional mode as the models were written, without input drivers
  # or clock uncertainty. The port delays are dropped too, because their
  # reference pins bring a clock reconvergence credit that the models lack.
  set source [open $func_sdc r]
  set constraints [read $source]
  close $source
  regsub -all -line {^[ \t]*set_driving_cell\M.*$} $constraints "" undriven
  regsub -all -line {^[ \t]*set_(input|output)_delay\M.*$} $undriven "" undriven
  set model_sdc $work/func_undriven_$corner.sdc
  set target [open $model_sdc w]
  puts -nonewline $target $undriven
  close $target
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_clock_uncertainty 0 [all_clocks]
  constrain_ports

  # Measure the ports, then the clock arrival at the registers
  set figures [port_figures {}]
  set latency_derated [clock_latencies]
  set mean_arrival {}
  foreach clock {clk hclk} {
    dict set mean_arrival $clock [mean_clock_arrival $clock]
  }

  # Take the clock tree delay without the derate, as the models give it
  unset_timing_derate
  set latency [clock_latencies]

  # Write the figures for the top level
  set target [open $work/block_$corner.tcl w]
  puts $target [list set block_figures $figures]
  puts $target [list set block_latency $latency]
  puts $target [list set block_latency_derated $latency_derated]
  puts $target [list set block_mean_arrival $mean_arrival]
  close $target
  dict for {clock pair} $latency {
    say [format "block: %s clock tree %.1f to %.1f ps (derated %.1f to %.1f ps), registers at %.1f ps on average" \
      $clock {*}$pair {*}[dict get $latency_derated $clock] [dict get $mean_arrival $clock]]
  }
  say "block: $corner figures written to $work/block_$corner.tcl in [expr {[clock seconds] - $started}] s"
  exit 0
}

if {$step ne "top"} {
  cannot_check "INTEGRATION_STEP is '$step', neither block nor top"
}

# Top level settings, which a case may change
set origin_um {19.20 9.60}
set orientation R0
set margin_um 9.60
set origin_grid_um 0.96
set models {}
foreach corner {slow typical fast} {
  dict set models $corner $handoff/ocana_cmp_$corner.lib
}
set abstract $handoff/ocana_cmp.lef

if {$case ne ""} {
  if {![file exists $case]} {
    cannot_check "missing case $case"
  }
  say "applying the case $case"
  source $case
}
foreach view [concat $abstract [dict values $models]] {
  if {![file exists $view]} {
    cannot_check "missing $view"
  }
}

# Read the technology, the site, the abstract and each corner's model
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $abstract
foreach file [lsort -unique [dict values $models]] {
  read_liberty $file
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster ocana_cmp]
if {$master eq "NULL"} {
  cannot_check "$abstract holds no ocana_cmp"
}

# Take the L from the abstract, whose overlap layer OpenROAD does not read
set source [open $abstract r]
set abstract_text [read $source]
close $source
if {![regexp {LAYER OVERLAP ;\s*POLYGON ([^;]+);} $abstract_text -> outline_text]} {
  cannot_check "$abstract gives no L outline"
}

# Write a top netlist that brings every signal pin of the block to a port
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base $direction
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set top_netlist $work/ocana_top.v
set target [open $top_netlist w]
puts $target "module ocana_top ([join [dict keys $buses] {, }]);"
puts $target [join $declarations \n]
puts $target "  ocana_cmp u_ocana_cmp (\n[join $connections ,\n]\n  );"
puts $target "endmodule"
close $target
read_verilog $top_netlist
link_design ocana_top

# Place the block inside a die with a margin all round
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {[um $width] + 2 * $margin_um}]
set die_height [expr {[um $height] + 2 * $margin_um}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_ocana_cmp -location $origin_um -orientation $orientation -status FIRM
set inst [$block findInst u_ocana_cmp]
set placed [$inst getBBox]
set place_x [$placed xMin]
set place_y [$placed yMin]
set orient [$inst getOrient]
say "top: ocana_top, u_ocana_cmp at ([um $place_x], [um $place_y]) $orient in a die of $die_width x $die_height um"

# Move a shape of the abstract to the top, for R0 and the mirrors
if {$orient ni {R0 MX MY R180}} {
  cannot_check "orientation $orient is neither R0 nor a mirror"
}
set flip_x [expr {$orient in {MY R180}}]
set flip_y [expr {$orient in {MX R180}}]
proc placed_point {x y} {
  list [expr {$::place_x + ($::flip_x ? $::width - $x : $x)}] [expr {$::place_y + ($::flip_y ? $::height - $y : $y)}]
}
proc placed_box {box} {
  lassign [placed_point [$box xMin] [$box yMin]] x1 y1
  lassign [placed_point [$box xMax] [$box yMax]] x2 y2
  list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}
set outline {}
foreach {x y} $outline_text {
  lappend outline [placed_point [dbu $x] [dbu $y]]
}

# Find where a horizontal or vertical line runs inside the L
proc outline_spans {horizontal position} {
  set crossings {}
  set count [llength $::outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $::outline $i] x1 y1
    lassign [lindex $::outline [expr {($i + 1) % $count}]] x2 y2
    if {$horizontal && $x1 == $x2 && $position >= min($y1, $y2) && $position < max($y1, $y2)} {
      lappend crossings $x1
    } elseif {!$horizontal && $y1 == $y2 && $position >= min($x1, $x2) && $position < max($x1, $x2)} {
      lappend crossings $y1
    }
  }
  set spans {}
  foreach {low high} [lsort -integer $crossings] {
    lappend spans [list $low $high]
  }
  return $spans
}

# Collect the block's placed obstructions and pins on one layer, across the
# layer's direction first: {across_low across_high along_low along_high}
proc layer_shapes {layer_name} {
  set horizontal [expr {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
  set boxes [$::master getObstructions]
  foreach mterm [$::master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set placed {}
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend placed [placed_box $box]
    }
  }
  set boxes $placed
  set shapes {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend shapes [expr {$horizontal ? [list $y1 $y2 $x1 $x2] : [list $x1 $x2 $y1 $y2]}]
  }
  return $shapes
}

set results {}
proc result {title misses note} {
  lappend ::results [list $title $misses $note]
}

# Hold the origin to the rule
set misses {}
foreach value $origin_um axis {x y} {
  set steps [expr {$value / $origin_grid_um}]
  if {abs($steps - round($steps)) > 1e-6} {
    lappend misses "origin $axis = $value um is off the $origin_grid_um um grid"
  }
}
if {$orient ne "R0"} {
  lappend misses "orientation $orient, the rule allows R0 only"
}
result "origin on the $origin_grid_um um grid, R0" $misses "([join $origin_um {, }]) um $orient"

# Classify every chip track of M6 and M7 that crosses the L. A track is open
# where no shape of the block comes within the layer's spacing of its wire,
# and closed where shapes cover its wire along the whole span.
set open_tracks {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {$half + [$layer getSpacing]}]

  # Sort the shapes into 1 um bins across the tracks
  set bin [dbu 1.0]
  array unset bins
  foreach shape [layer_shapes $layer_name] {
    lassign $shape low high
    for {set b [expr {$low / $bin}]} {$b <= $high / $bin} {incr b} {
      lappend bins($b) $shape
    }
  }

  set reserved_open 0
  set reserved_count 0
  set closed_count 0
  set other_count 0
  set misses {}
  set index 0
  foreach track $tracks {
    set reserved [expr {$index % 5 == 0}]
    incr index
    set spans [outline_spans $horizontal $track]
    if {![llength $spans]} continue
    set nearby {}
    for {set b [expr {($track - $reach) / $bin}]} {$b <= ($track + $reach) / $bin} {incr b} {
      if {[info exists bins($b)]} {
        lappend nearby {*}$bins($b)
      }
    }
    set open 1
    set closed 1
    foreach span $spans {
      lassign $span span_low span_high
      set covered {}
      foreach shape $nearby {
        lassign $shape low high along_low along_high
        if {$along_low >= $span_high || $along_high <= $span_low} continue
        if {$low < $track + $reach && $high > $track - $reach} {
          set open 0
        }
        if {$low <= $track - $half && $high >= $track + $half} {
          lappend covered [list [expr {max($along_low, $span_low)}] [expr {min($along_high, $span_high)}]]
        }
      }
      set reached $span_low
      foreach piece [lsort -integer -index 0 $covered] {
        lassign $piece low high
        if {$low > $reached} break
        set reached [expr {max($reached, $high)}]
      }
      if {$reached < $span_high} {
        set closed 0
      }
    }
    set state [expr {$open ? "open" : ($closed ? "closed" : "partly open")}]
    if {$reserved} {
      incr reserved_count
      if {$open} {
        incr reserved_open
        lappend open_tracks [list $layer_name $track $half]
      } else {
        lappend misses "reserved $layer_name track at [um $track] um is $state"
      }
    } else {
      incr other_count
      if {$closed} {
        incr closed_count
      } else {
        lappend misses "$layer_name track at [um $track] um is $state"
        if {$open} {
          lappend open_tracks [list $layer_name $track $half]
        }
      }
    }
  }
  set axis [expr {$horizontal ? "y" : "x"}]
  result "reserved $layer_name tracks open, others closed" $misses \
    "$reserved_open of $reserved_count reserved open, $closed_count of $other_count others closed, chip tracks from $axis = [um [lindex $tracks 0]] um"
}

# Find the L's edges: the west and south edges and the two notch edges
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set west [tcl::mathfunc::min {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set notch_edges {}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  if {$x1 == $x2 && $x1 != $west && $x1 != [tcl::mathfunc::max {*}$xs]} {
    lappend notch_edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  } elseif {$y1 == $y2 && $y1 != $south && $y1 != [tcl::mathfunc::max {*}$ys]} {
    lappend notch_edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
}

# Check every signal pin: west or south edge by its interface, its layer,
# and its centre on a chip track of that layer
set pin_layers {west M4 south M5}
set misses {}
set sides {west 0 south 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set side [expr {[string match m_axis_* $name] ? "south" : "west"}]
  set wanted [dict get $pin_layers $side]
  set layer [$tech findLayer $wanted]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set ok 1
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [placed_box $box] x1 y1 x2 y2
      set layer_name [[$box getTechLayer] getName]
      set centre [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
      if {$layer_name ne $wanted} {
        lappend misses "$name on $layer_name, wanted $wanted"
        set ok 0
      } elseif {($side eq "west" && $x1 != $west) || ($side eq "south" && $y1 != $south)} {
        lappend misses "$name at ([um $x1], [um $y1]) is off the $side edge"
        set ok 0
      } elseif {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
        lappend misses "$name at [um $centre] um is off the chip's $wanted tracks"
        set ok 0
      }
      foreach edge $notch_edges {
        lassign $edge ex1 ey1 ex2 ey2
        if {$x1 <= $ex2 && $x2 >= $ex1 && $y1 <= $ey2 && $y2 >= $ey1} {
          lappend misses "$name touches the notch edge ([um $ex1], [um $ey1]) to ([um $ex2], [um $ey2])"
          set ok 0
        }
      }
    }
  }
  if {$ok} {
    dict incr sides $side
  }
}
result "pins on the west and south edges" $misses \
  "[dict get $sides west] west on M4 and [dict get $sides south] south on M5 on the chip's tracks"

# No open track may run along a notch edge with its wire over the edge
set misses {}
set nearest {}
foreach edge $notch_edges {
  lassign $edge x1 y1 x2 y2
  set horizontal [expr {$y1 == $y2}]
  set line [expr {$horizontal ? $y1 : $x1}]
  set middle [expr {$horizontal ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
  set gap ""
  foreach open $open_tracks {
    lassign $open layer_name track half
    if {[[$tech findLayer $layer_name] getDirection] ne [expr {$horizontal ? "HORIZONTAL" : "VERTICAL"}]} continue
    set distance [expr {abs($track - $line)}]
    if {$distance < $half} {
      lappend misses "$layer_name track at [um $track] um lies on the notch edge at [um $line] um"
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set side "in the notch"
      foreach span [outline_spans $horizontal $track] {
        if {$middle >= [lindex $span 0] && $middle < [lindex $span 1]} {
          set side "inside the L"
        }
      }
    }
  }
  set axis [expr {$horizontal ? "y" : "x"}]
  if {$gap eq ""} {
    lappend nearest "$axis = [um $line] um: no open track"
  } else {
    lappend nearest "$axis = [um $line] um: nearest open track [um $gap] um off, $side"
  }
}
result "no pin or open track on the notch edges" $misses [join $nearest ", "]

# Time the model at each corner against the block's own figures
create_clock -name clk -period [sdc_clock_period clk] [get_ports clk]
create_clock -name hclk -period [sdc_clock_period hclk] [get_ports hclk]
set_propagated_clock [all_clocks]
constrain_ports

# Load the outputs and derate the cells as the block's constraints do. The
# models give their clock to output arcs without the derate and their setup
# and hold with it, so the derate counts once.
set source [open $func_sdc r]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_load\M} $line] || ([regexp {^\s*set_timing_derate\M} $line] && ![string match {*\[*} $line])} {
    eval $line
  }
}
close $source

foreach corner $corners {
  define_scene $corner -liberty [dict get $models $corner]
}

set rows {}
set timing_misses {}
foreach corner $corners {
  set figures_file $work/block_$corner.tcl
  if {![file exists $figures_file]} {
    cannot_check "missing $figures_file, from the block step at the $corner corner"
  }
  source $figures_file
  set model_figures [port_figures [list -scenes $corner]]
  set model_latency [clock_latencies -include_internal_latency -scenes $corner]
  set target [open $work/model_$corner.tcl w]
  puts $target [list set model_figures $model_figures]
  puts $target [list set model_latency $model_latency]
  close $target
  set code [dict get $corner_codes $corner]

  # Compare port by port, and give each group its worst figure. The tolerance
  # counts the whole path that the model folds into a figure: the data path
  # and the clock's mean insertion delay for setup and hold, the clock to
  # output delay itself for an output.
  foreach {group direction clock patterns} $port_groups {
    set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach check $checks {
      set block_ports [expr {[dict exists $block_figures $group $check] ? [dict get $block_figures $group $check] : {}}]
      set model_ports [expr {[dict exists $model_figures $group $check] ? [dict get $model_figures $group $check] : {}}]
      set worst_difference 0.0
      set worst_port ""
      set worst_tolerance $tolerance_ps
      set missing {}
      set block_values {}
      set model_values {}
      dict for {port figure} $block_ports {
        lassign $figure value data_delay
        lappend block_values $value
        if {![dict exists $model_ports $port]} {
          lappend missing "$port untimed in the model"
          continue
        }
        set model_value [lindex [dict get $model_ports $port] 0]
        lappend model_values $model_value
        set path_delay [expr {$direction eq "input" ? $data_delay + [dict get $block_mean_arrival $clock] : $value}]
        set difference [expr {$model_value - $value}]
        set tolerance [expr {max($tolerance_ps, $tolerance_share * abs($path_delay))}]
        if {$worst_port eq "" || abs($difference) - $tolerance > abs($worst_difference) - $worst_tolerance} {
          set worst_difference $difference
          set worst_port $port
          set worst_tolerance $tolerance
        }
      }
      dict for {port figure} $model_ports {
        if {![dict exists $block_ports $port]} {
          lappend missing "$port untimed in the block"
        }
      }
      if {![dict size $block_ports]} {
        lappend missing "no port of the group is timed in the block"
      }
      set pick [expr {$check eq "early" ? "min" : "max"}]
      set block_value [expr {[llength $block_values] ? [tcl::mathfunc::$pick {*}$block_values] : ""}]
      set model_value [expr {[llength $model_values] ? [tcl::mathfunc::$pick {*}$model_values] : ""}]
      set state ok
      if {[llength $missing] || abs($worst_difference) > $worst_tolerance} {
        set state MISS

        # A model that asks for less setup or hold, or gives a later early or an
        # earlier late output than the block, is optimistic.
        set optimistic [expr {$check eq "early" ? $worst_difference > 0 : $worst_difference < 0}]
        set note [format "%s %s %s: block %s ps, model %s ps, %+.1f ps at %s (%s, tolerance %.1f ps)" \
          $code $group $check [ps $block_value] [ps $model_value] $worst_difference $worst_port \
          [expr {$optimistic ? "optimistic" : "pessimistic"}] $worst_tolerance]
        if {[llength $missing]} {
          append note ", [llength $missing] ports timed on one side only ([lindex $missing 0])"
        }
        lappend timing_misses $note
      }
      lappend rows [list $code $group $check [dict size $block_ports] $block_value $model_value \
        $worst_difference $worst_port $worst_tolerance $state]
    }
  }

  # Compare the clock tree delays, and give the registers' mean arrival
  foreach clock {clk hclk} {
    if {![dict exists $model_latency $clock] || ![dict exists $block_latency $clock]} {
      cannot_check "no clock latency of $clock at the $corner corner"
    }
    foreach check {early late} block_value [dict get $block_latency $clock] model_value [dict get $model_latency $clock] {
      set difference [expr {$model_value - $block_value}]
      set tolerance [expr {max($tolerance_ps, $tolerance_share * abs($block_value))}]
      set state [expr {abs($difference) > $tolerance ? "MISS" : "ok"}]
      if {$state eq "MISS"} {
        lappend timing_misses [format "%s %s insertion %s: block %.1f ps, model %.1f ps, %+.1f ps (tolerance %.1f ps)" \
          $code $clock $check $block_value $model_value $difference $tolerance]
      }
      lappend rows [list $code "$clock insertion" $check 1 $block_value $model_value $difference $clock $tolerance $state]
    }
    lappend rows [list $code "$clock registers" mean 1 [dict get $block_mean_arrival $clock] "" "" "" "" info]
  }
}

# Print the layout checks and the timing table
set report [open $work/integration_check.rpt w]
set layout_failed 0
foreach entry $results {
  lassign $entry title misses note
  set line [format "  %-46s %5d  %-4s  %s" $title [llength $misses] [expr {[llength $misses] ? "MISS" : "ok"}] $note]
  say $line
  puts $report $line
  foreach miss [lrange $misses 0 4] {
    say "      $miss"
    puts $report "      $miss"
  }
  if {[llength $misses]} {
    incr layout_failed
  }
}

set header [format "%-6s %-16s %-6s %5s %10s %10s %8s %-22s %7s %s" corner group check ports "block ps" "model ps" \
  "diff ps" "at" "tol ps" result]
say $header
puts $report "\n$header"
foreach row $rows {
  lassign $row code group check ports block_value model_value difference port tolerance state
  if {$difference ne ""} {
    set difference [format %+.1f $difference]
  }
  set line [format "%-6s %-16s %-6s %5d %10s %10s %8s %-22s %7s %s" $code $group $check $ports [ps $block_value] \
    [ps $model_value] [dash $difference] [dash $port] [ps $tolerance] $state]
  say $line
  puts $report $line
}
foreach miss $timing_misses {
  say "model miss: $miss"
  puts $report "model miss: $miss"
}
close $report

set summary [format "%d layout checks, %d timing rows at %s, tolerance %.0f%% of the path or %.0f ps, %d s" \
  [llength $results] [llength $rows] [join $corners ", "] [expr {100 * $tolerance_share}] $tolerance_ps \
  [expr {[clock seconds] - $started}]]
if {$layout_failed || [llength $timing_misses]} {
  say "FAIL $layout_failed layout checks missed, [llength $timing_misses] model figures missed; $summary"
  exit 1
}
say "PASS $summary"
exit 0

} message]} {
  cannot_check $message
}
