# Hand-off views

source flow/rules.tcl
source flow/settings.tcl

set corner $::env(CORNER)
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set started [clock seconds]
file mkdir $handoff $work
set_thread_count $::env(THREADS)

proc say {text} {
  puts "handoff: $text"
  flush stdout
}

# Read the corner's libraries
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
  error "handoff: CORNER is '$corner', not one of [dict keys $corner_codes]"
}
set corner_code [dict get $corner_codes $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*]
    if {[llength $library] != 1} {
      error "handoff: no single $group $vt library at $corner_code"
    }
    read_liberty $library
  }
}

# The page buffer has a typical view only, which serves every corner.
read_liberty $lib_dir/fakeram_256x128.lib

# Read the final layout
read_db $results/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
say "$results/final.odb at the $corner corner ($corner_code)"

# Extract the routed wires
# The kit has one set of extraction rules, so every corner gets the same parasitics.
set spef $handoff/ocana_cmp_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
say "parasitics written to $spef"

# Drop the input drivers from the functional constraints
# The model writer counts the clock port's driving cell into every arc, and the top level drives
# the ports with its own cells, so the models are written without set_driving_cell.
set source [open [flow_sdc func] r]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $constraints "" undriven]
if {$dropped == 0} {
  error "handoff: [flow_sdc func] sets no driving cell"
}
set model_sdc $work/func_undriven_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $undriven
close $target

# Time the functional mode
# Loads that the constraints set after the parasitics are timed only once they are read again.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef

# Write the timing model
write_timing_model -library_name ocana_cmp_$corner -cell_name ocana_cmp $handoff/ocana_cmp_$corner.lib
say "timing model written to $handoff/ocana_cmp_$corner.lib ($dropped driving cell lines left out)"

# Write the views that have no corner once, in the slow session
if {$corner ne "slow"} {
  say "$corner corner done in [expr {[clock seconds] - $started}] s"
  exit
}

# Cut the outline into rectangles, in slabs across y or across x
proc outline_slabs {across_y} {
  set coordinates {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lappend coordinates [lindex $point [expr {$across_y ? 1 : 0}]]
  }
  set coordinates [lsort -integer -unique $coordinates]
  set slabs {}
  foreach low [lrange $coordinates 0 end-1] high [lrange $coordinates 1 end] {
    lappend slabs [list $low $high [rules_die_spans $across_y $low]]
  }
  return $slabs
}

# Take the free intervals out of one interval
proc subtract_intervals {low high free} {
  set pieces {}
  foreach interval $free {
    lassign $interval free_low free_high
    if {$free_high <= $low || $free_low >= $high} continue
    if {$free_low > $low} {
      lappend pieces [list $low $free_low]
    }
    set low [expr {max($low, $free_high)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  return $pieces
}

# Format database units as microns
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Obstruct a layer over the outline, leaving the free intervals across its tracks open
proc obstruction_text {layer_name free} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set across_y [expr {[llength $free] == 0 || [$layer getDirection] eq "HORIZONTAL"}]
  set rects {}
  foreach slab [outline_slabs $across_y] {
    lassign $slab slab_low slab_high spans
    foreach piece [subtract_intervals $slab_low $slab_high $free] {
      lassign $piece low high
      foreach span $spans {
        lassign $span span_low span_high
        if {$across_y} {
          lappend rects "      RECT [um $span_low] [um $low] [um $span_high] [um $high] ;"
        } else {
          lappend rects "      RECT [um $low] [um $span_low] [um $high] [um $span_high] ;"
        }
      }
    }
  }
  return $rects
}

# Find the reserved tracks with their spacing on each side
# Every fifth M6 and M7 track from the block's first one carries the chip's NAND buses. The
# count goes on past the block's last track, because the chip's next reserved track can lie
# just outside the north or east edge, and its spacing then reaches into the block.
proc reserved_intervals {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "handoff: $layer_name has no track grid"
  }
  set die [$block getDieArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set end [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set end [$die xMax]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set intervals {}
  for {set track [lindex $tracks 0]} {$track - $keep_out < $end} {incr track [expr {5 * $pitch}]} {
    lappend intervals [list [expr {$track - $keep_out}] [expr {$track + $keep_out}]]
  }
  return $intervals
}

# Write OpenROAD's abstract for the pins and the list of occupied layers
set stock_lef $work/ocana_cmp_stock.lef
write_abstract_lef -bloat_occupied_layers $stock_lef
set source [open $stock_lef r]
set stock [read $source]
close $source
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $stock obs_range]} {
  error "handoff: no obstructions in $stock_lef"
}
set obs_layers [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $stock {*}$obs_range]] {
  set name
}]

# Obstruct every occupied layer over the L only, so that the notch stays free on all layers.
# M6 and M7 leave their reserved tracks open. Those obstructions carry the minimum width as
# their design rule width, so that a bus wire on a reserved track needs only the minimum
# spacing to them rather than the wide-metal spacing of their real width.
set obs_lines {"  OBS"}
foreach layer_name $obs_layers {
  if {$layer_name in {M6 M7}} {
    set layer [$tech findLayer $layer_name]
    set free [reserved_intervals $layer_name]
    lappend obs_lines "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
    say "$layer_name: [llength $free] reserved tracks left open"
  } else {
    set free {}
    lappend obs_lines "    LAYER $layer_name ;"
  }
  lappend obs_lines {*}[obstruction_text $layer_name $free]
}

# Give the L outline on the overlap layer, last
# A reader whose technology lacks an OVERLAP layer (the ASAP7 technology LEF leaves it out) warns
# and drops the shapes that follow in the section, so nothing may follow it.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline [um [lindex $point 0]] [um [lindex $point 1]]
}
lappend obs_lines "    LAYER OVERLAP ;" "      POLYGON $outline ;" "  END"

set abstract [string replace $stock {*}$obs_range "\n[join $obs_lines \n]\n"]
set target [open $handoff/ocana_cmp.lef w]
puts -nonewline $target $abstract
close $target
say "abstract written to $handoff/ocana_cmp.lef ([llength $obs_layers] layers obstructed over the L)"

# Write the netlist without fillers and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/ocana_cmp.v
say "netlist written to $handoff/ocana_cmp.v"

# Write the constraints of each mode as they apply to the layout
# The first mode replaces the one of the timing model, whose constraints are no longer needed.
foreach mode {func shift} {
  set_mode $mode
  read_sdc [flow_sdc $mode]
  write_sdc $handoff/ocana_cmp_$mode.sdc
  say "$mode constraints written to $handoff/ocana_cmp_$mode.sdc"
}

say "slow corner and corner-free views done in [expr {[clock seconds] - $started}] s"
