# Scan shift constraints of the 1 GHz grade, in ps and fF
# These are the block's shift constraints with the bound of the fabric to core crossings at the
# grade's core period of 1,000 ps, since those crossings keep their functional bounds in shift.

# Tester clocks
# The tester drives both clock ports at 100 MHz with the same edges, so the two domains are one
# group here and the chains are timed across them through their lockup latches.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the design in shift
# The tester holds scan_en high to shift the chains, which also opens every clock gate, and
# test_mode high, so that rst_n drives the core reset directly.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Scan chains
# The tester launches and samples every port within 40% of the shift period.
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Core ports from the tester
set core_inputs [get_ports {rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports from the tester
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Fabric to core crossings
# The functional crossings keep their functional bounds. Their D inputs are not selected while
# scan_en is high, and the two clock trees differ too much to hold them, so hold is left out.
set into_core [get_pins [list \
  u_ctrl_cdc*u_request_sync*stage1*/D \
  u_ctrl_cdc*dst_word*/D \
  u_stat_cdc*u_acknowledge_sync*stage1*/D \
  u_stat_cdc*u_valid_sync*stage1*/D \
  u_stat_cdc*u_dst_reset_sync*stage1*/D]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

# Core to fabric crossings
# The same in the other direction, with the fabric bound.
set into_fabric [get_pins [list \
  u_stat_cdc*u_request_sync*stage1*/D \
  u_stat_cdc*dst_word*/D \
  u_ctrl_cdc*u_acknowledge_sync*stage1*/D \
  u_ctrl_cdc*u_valid_sync*stage1*/D \
  u_ctrl_cdc*u_dst_reset_sync*stage1*/D]]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric
