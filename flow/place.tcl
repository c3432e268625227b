# Placement

source flow/platform.tcl
source flow/rules.tcl
source flow/scan.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $results/3_pdn.odb
read_sdc [flow_sdc func]

# Route signals on M2 to M7, leaving M1 to the cells' pins
set_routing_layers -signal M2-M7

# Pad scan flops and wide cells
rules_padding

# Place once for the chain order
set density [flow_setting place_density 0.62]
flow_step place_start
global_placement -skip_io -density $density

# Stitch the scan chains
scan_stitch 8 $reports/scan_chains.txt

# Keep the lockup latches and their gates as built
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_gate_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Buffer every input and output, so that no port meets logic directly. Ports
# held by case analysis (scan_en, test_mode) are left to repair_design.
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -routability_driven -density $density

# Repair slew, load and fanout. The scan enable is held by case analysis in
# this mode, so it gets its buffer tree only when the ports under case
# analysis are repaired too.
estimate_parasitics -placement
flow_repair_design_with_case_ports
flow_step place_repair

# Legalize with the padding kept
detailed_placement
improve_placement
optimize_mirroring
check_placement

# Report timing
estimate_parasitics -placement
set timing_report $reports/4_place_timing.rpt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_clock_min_period >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
flow_report_failing_paths $reports/4_place_failing_paths.tsv 300 200

# Report the dictionary loop, from the entries and T through the compares to the gate enables
set loop_report $reports/4_place_loop.rpt
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *dictionary* $name]} {
    lappend gate_enables [get_pins -of_objects [get_cells $name] -filter "name == ENA"]
  }
}
if {[llength $gate_enables] == 0} {
  error "place: no dictionary clock gate enables found"
}
set file [open $loop_report w]
puts $file "Dictionary loop: [llength $gate_enables] entry clock gate enables"
close $file
report_checks -path_delay max -to $gate_enables -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $loop_report
report_checks -path_delay max -to $gate_enables -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $loop_report

# Report area, utilization and the Vt mix
set area_report $reports/4_place_area.rpt
report_design_area > $area_report
report_cell_usage -verbose >> $area_report
set flavors {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
  incr cells
}
set file [open $area_report a]
puts $file "Vt mix over $cells standard cells, taps left out"
dict for {flavor count} $flavors {
  puts $file [format "  %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $file

# Save the stage
flow_step place_end
write_db $results/4_place.odb
write_def $results/4_place.def

# Estimate congestion on a global route that is not saved
tee -file $reports/4_place_congestion.rpt {global_route -allow_congestion -verbose}
