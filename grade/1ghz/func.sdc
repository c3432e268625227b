# Functional mode constraints of the 1 GHz grade, in ps and fF
# These are the block's functional constraints with the core clock at 1,000 ps. The bounds of one
# core period on the core reset and on the fabric to core crossings follow the period, because each
# stands for one core period (specification, 1 GHz grade). Port budgets stay absolute.

# Core and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test inputs inactive
# Shift and the reset bypass are used only on the tester, and the interface holds both low in operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The page buffer has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Input stream
set_input_delay {*}$core -max 470 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$core -max 590 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 590 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

# AHB-Lite, its reset and the interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
# rst_n is asynchronous and enters only the first stage of its synchronizer. Bound it to one core
# period, so that the reset is seen by the second edge, and leave hold to the synchronizer.
set reset_first_stage [get_pins u_core_reset*u_sync*stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# Fabric to core crossings
# The first stages of the synchronizers and the captured control word sample hclk data at any time.
# Bound each path to one core period, so that the held word settles two core edges before the
# synchronized toggle captures it, and leave hold to the handshake.
set into_core [get_pins [list \
  u_ctrl_cdc*u_request_sync*stage1*/D \
  u_ctrl_cdc*dst_word*/D \
  u_stat_cdc*u_acknowledge_sync*stage1*/D \
  u_stat_cdc*u_valid_sync*stage1*/D \
  u_stat_cdc*u_dst_reset_sync*stage1*/D]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

# Core to fabric crossings
# The same handshake in the other direction, bounded to one fabric period.
set into_fabric [get_pins [list \
  u_stat_cdc*u_request_sync*stage1*/D \
  u_stat_cdc*dst_word*/D \
  u_ctrl_cdc*u_acknowledge_sync*stage1*/D \
  u_ctrl_cdc*u_valid_sync*stage1*/D \
  u_ctrl_cdc*u_dst_reset_sync*stage1*/D]]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric

# Scan ports
# The chains carry data only in shift, which has its own constraints. Here scan_en is low, so no flop
# selects scan_in and nothing reads scan_out. Bound them to the tester period and leave hold out,
# once the chains are stitched. Until then scan_in drives nothing and scan_out is tied low.
set scan_nets [get_nets -quiet scan_in*]
if {[llength $scan_nets] && [llength [get_pins -quiet -of_objects $scan_nets]]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
