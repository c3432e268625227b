# Synthesis of ocana_cmp

set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set rtl_files $argv
file mkdir $results $reports

set_thread_count $::env(THREADS)

# Read the slow-corner libraries
# LVT comes first and sets the units. Only its sequential file is read, so flops, latches and
# clock gates stay LVT. SLVT adds faster logic, and the page buffer comes last.
set lib_dir $platform_dir/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib

# Read the technology and cell views for wire estimates
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
flow_source $platform_dir/setRC.tcl

# Restrict the cell choice
# Flops without a scan twin are barred, so that the floorplan can swap every register for SDFH.
# Scan flops come only from that swap, and clock gates only from the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHL* DLL*
}

# Keep every register of the RTL
# Sign-off pairs registers by name with the RTL, so the four tuple copies of each lane and the
# synchronizer stages must stay even where they are equal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_reset_inputs {rst_n hresetn}

# Read the design and the functional constraints, the block's or those that FUNC_SDC names
read_rtl -top ocana_cmp {*}$rtl_files
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $func_sdc

# Leave room for placement
# A late derate 5% over the layout's, in synthesis only, gives the placer slack to spend on wires
# and on the scan flops that replace the plain ones.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Synthesize, keeping the stages for the equivalence check
set stages $results/1_synth.stages
file delete -force $stages
synthesize -effort medium -stages $stages

# Write the netlist and the fate of each register
write_netlist $results/1_synth.v
write_register_record $results/1_synth.registers.tsv

# Time the reports against the layout's derate
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Report size, Vt mix and timing
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt

set counts [dict create LVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } else {
    dict incr counts macro
  }
}
set standard [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max($standard, 1)}]
set vt_report [open $reports/synth_vt.txt w]
puts $vt_report [format "standard cells  %d" $standard]
puts $vt_report [format "LVT             %d" [dict get $counts LVT]]
puts $vt_report [format "SLVT            %d (%.1f%%)" [dict get $counts SLVT] $slvt_pct]
puts $vt_report [format "macros          %d" [dict get $counts macro]]
close $vt_report

foreach clock {clk hclk} {
  report_checks -to [get_clocks $clock] > $reports/synth_slack_$clock.txt
}

puts [format "synthesis: %d standard cells, SLVT %.1f%%, worst slack %.1f ps" \
  $standard $slvt_pct [worst_slack -max]]
