# Objects of release 1.1 that the raw limit patch connects to
# columns: patch port, kind, object (a bus binds bit by bit)
# A reset is the net where a synchronizer's output and its raw port join, as the core takes it.
hclk	clock	hclk
clk	clock	clk
hresetn	port	hresetn
hsel	port	hsel
hready	port	hready
htrans	port	htrans
hwrite	port	hwrite
hsize	port	hsize
haddr	port	haddr
hwdata	port	hwdata
s_axis_tvalid	port	s_axis_tvalid
read_phase_qn	qn	u_regs.read_phase
write_phase_qn	qn	u_regs.write_phase
read_previous_qn	qn	u_regs.read_previous
hreadyout_qn	qn	u_regs.hreadyout
phase_index_qn	qn	u_regs.phase_index
ctrl_qn	qn	u_regs.ctrl
read_phase_d	d	u_regs.read_phase
write_phase_d	d	u_regs.write_phase
read_previous_d	d	u_regs.read_previous
hreadyout_d	d	u_regs.hreadyout
hresp_d	d	u_regs.hresp
read_phase_next	set_d	u_regs.read_phase
write_phase_next	set_d	u_regs.write_phase
read_previous_next	set_d	u_regs.read_previous
hreadyout_next	set_d	u_regs.hreadyout
hresp_next	set_d	u_regs.hresp
hrdata_old	old_port	hrdata
hrdata	drive_port	hrdata
request_qn	qn	u_ctrl_cdc.request
acknowledge_sync_qn	qn	u_ctrl_cdc.u_acknowledge_sync.stage2
resend_qn	qn	u_ctrl_cdc.resend
valid_sync_qn	qn	u_ctrl_cdc.u_valid_sync.stage2
held_qn	qn	u_ctrl_cdc.held
request_sync_qn	qn	u_ctrl_cdc.u_request_sync.stage2
acknowledge_qn	qn	u_ctrl_cdc.acknowledge
core_reset	reset	u_core_reset.u_sync.stage2,rst_n
held_d	d	u_ctrl_cdc.held
request_d	d	u_ctrl_cdc.request
resend_d	d	u_ctrl_cdc.resend
held_next	set_d	u_ctrl_cdc.held
request_next	set_d	u_ctrl_cdc.request
resend_next	set_d	u_ctrl_cdc.resend
ready_qn	qn	u_distributor.ready
beat_qn	qn	u_distributor.beat
padding_qn	qn	u_distributor.padding
dropping_qn	qn	u_distributor.dropping
write0_qn	qn	u_distributor.write0
write1_qn	qn	u_distributor.write1
last_qn	qn	u_distributor.last
lane0_fill_slot_qn	qn	u_lane0.u_control.fill_slot
lane0_write_slot_qn	qn	u_lane0.u_packer.write_slot
lane0_done_length_qn	qn	u_lane0.u_packer.done_length
lane0_done_over_qn	qn	u_lane0.u_packer.done_over
lane0_done_over_next_qn	replace_qn	u_lane0.u_packer.done_over
lane1_fill_slot_qn	qn	u_lane1.u_control.fill_slot
lane1_write_slot_qn	qn	u_lane1.u_packer.write_slot
lane1_done_length_qn	qn	u_lane1.u_packer.done_length
lane1_done_over_qn	qn	u_lane1.u_packer.done_over
lane1_done_over_next_qn	replace_qn	u_lane1.u_packer.done_over
# New registers, named as in the resynthesized netlist
regs_raw_limit	register	u_regs.raw_limit
regs_previous_raw_limit	register	u_regs.previous_raw_limit
ctrl_cdc_held	register	u_ctrl_cdc.held
ctrl_cdc_dst_word	register	u_ctrl_cdc.dst_word
distributor_raw_limit_seen	register	u_distributor.raw_limit_seen
distributor_raw_limit	register	u_distributor.raw_limit
lane0_raw_limit	register	u_lane0.u_control.raw_limit
lane1_raw_limit	register	u_lane1.u_control.raw_limit
