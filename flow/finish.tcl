# Final layout

source flow/platform.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $results/6_eco.odb
set block [ord::get_db_block]

# Fill the rows with plain fillers of both flavors, each beside its own
# implant. The decap cells are left out, because their M1 shapes would meet
# the M1 signal wires that are already routed.
set fillers {}
foreach master [lsearch -all -inline $filler_masters FILLER*] {
  lappend fillers $master [regsub {_L$} $master _SL]
}
filler_placement $fillers

# Connect the supplies of the fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check placement, wiring and the routing rules
check_placement -verbose
set wiring_faults [flow_check_wiring]
drt::check_drc -output_file $reports/final_drc.rpt

# Count cells and wire
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master isFiller]} {
    dict incr counts fillers
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
set wire_length 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
set file [open $reports/final.rpt w]
dict for {kind count} $counts {
  puts $file "$kind $count"
}
puts $file [format "signal_wire_um %.0f" [expr {$wire_length / double([$block getDbUnitsPerMicron])}]]
puts $file "wiring_faults $wiring_faults"
close $file

# Write the layout and the netlist for sign-off, physical cells aside
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fillers [list $tap_master]] $results/final.v
