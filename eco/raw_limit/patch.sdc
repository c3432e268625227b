# Raw limit patch logic

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Fabric side
# The register slave's ports keep the block's AHB-Lite budget of half the period outside.
set fabric_inputs [get_ports {hresetn hsel hready htrans* hwrite hsize* haddr* hwdata*}]
set_input_delay 1250 -clock hclk $fabric_inputs
set_input_delay 50 -clock hclk [get_ports {read_phase_qn write_phase_qn read_previous_qn hreadyout_qn read_phase_d write_phase_d read_previous_d hreadyout_d hresp_d phase_index_qn* ctrl_qn* hrdata_old*}]
set_input_delay 50 -clock hclk [get_ports {request_qn acknowledge_sync_qn resend_qn valid_sync_qn held_qn* held_d* request_d resend_d}]
set_output_delay 0 -clock hclk [get_ports {read_phase_next write_phase_next read_previous_next hreadyout_next hresp_next held_next* request_next resend_next}]
set_output_delay 1250 -clock hclk [get_ports {hrdata[*]}]

# Word crossing
# The held word is stable while the request crosses, and the block's constraints bound it by a
# maximum delay in layout.
set_false_path -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks hclk]

# Core side
set_input_delay 50 -clock clk [get_ports {core_reset request_sync_qn acknowledge_qn ready_qn beat_qn* padding_qn dropping_qn write0_qn write1_qn last_qn lane0_fill_slot_qn lane0_write_slot_qn lane0_done_length_qn* lane0_done_over_qn lane1_fill_slot_qn lane1_write_slot_qn lane1_done_length_qn* lane1_done_over_qn}]
set_input_delay 470 -clock clk [get_ports s_axis_tvalid]
set_output_delay 0 -clock clk [get_ports {lane0_done_over_next_qn lane1_done_over_next_qn}]
