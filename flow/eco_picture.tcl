# ECO layout picture

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set output [file normalize $::env(PICTURE)]
set width 1600

# Read the abstracts and the ECO's final layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $results/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Sort the added cells by the change list: patch flops, patch logic, lockup
# latches and their gates, and repair buffers
set patch {}
set file [open $results/change.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "cell"} {
    dict set patch [lindex $line 1] 1
  }
}
close $file
set counts {flops 0 logic 0 lockups 0 repair 0}
set file [open $reports/eco_changes.rpt]
foreach line [split [read $file] "\n"] {
  if {![string match "add cell *" $line]} continue
  set name [lindex $line 2]
  set plain [string map {\\ ""} $name]
  if {[string match scan_*_eco $plain]} {
    set kind lockups
    set group 3
  } elseif {[dict exists $patch $plain] && [string match SDFH* [lindex $line 3]]} {
    set kind flops
    set group 4
  } elseif {[dict exists $patch $plain]} {
    set kind logic
    set group 1
  } else {
    set kind repair
    set group 2
  }
  gui::highlight_inst [string map {[ \\[ ] \\]} $plain] $group
  dict incr counts $kind
}
close $file
puts "eco picture: $counts"

# Show the cells in grey under the added ones, without fill, routing or supply
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set label_size [expr {max(14, $width / 70)}]
proc legend {column row color text} {
  set x [expr {$column * $::die_width / 2.0}]
  set y [expr {-5.5 - 6.5 * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size $::label_size $text
}
legend 0 0 "#ff4040" "new flops ([dict get $counts flops])"
legend 0 1 "#ffff00" "new logic ([dict get $counts logic])"
legend 1 0 "#00ffff" "hold buffers of the ECO ([dict get $counts repair])"
legend 1 1 "#ff40ff" "lockup latches and gates ([dict get $counts lockups])"
legend 0 2 white "Raw limit ECO on release 1.1: added cells over the cells of release 1.1 (grey), without fill."
save_image -area [list -6 -24 [expr {$die_width + 6}] [expr {$die_height + 6}]] -width $width $output
puts "eco picture: $output"
