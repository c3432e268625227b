include = "signoff/ocana_cmp_raw_limit.limits.toml"
design = "eco/raw_limit/design.json"

# Page buffer macro, simulated with the write-through model
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The patched copy resynthesized with the frozen script, and the ECO's layout
[files]
synth = "build/raw_limit/1_synth.v"
def = "build/raw_limit/final.def"
gds = "build/raw_limit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budgets in shift, 40% of the 10 ns shift period at every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer; in test the bypass lets the tester time rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_cdc.request", "u_ctrl_cdc.acknowledge", "u_ctrl_cdc.dst_valid", "u_ctrl_cdc.dst_in_reset", "u_stat_cdc.request", "u_stat_cdc.acknowledge", "u_stat_cdc.dst_valid", "u_stat_cdc.dst_in_reset"]
reason = "toggle handshake of the control and counter word crossings, each bit on its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.held", "u_stat_cdc.held"]
to = ["u_ctrl_cdc.dst_word", "u_stat_cdc.dst_word"]
reason = "held word, unchanged while its request toggle crosses, and captured only when the synchronized request differs from the acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched in layout; scan_en and test_mode are low in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and hclk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ transfers are taken alike, and no register has a field above bit 12 (RAW_LIMIT), so those write data bits are ignored as the interface specification says"

[[coverage.exclude]]
module = "cmp_regs"
text = ["default: hrdata = '0;"]
reason = "read_phase is set only by an accepted transfer, and an accepted address has a word index of at most 10 (RAW_LIMIT), so the read mux never meets another index while read_phase is high"

# The ECO keeps release 1.1's layout
# The clock tree gains sinks and nothing else: the 130 new flops of the raw limit and the lockup
# latches that open scan chains 1 and 2, each hung on a leaf of release 1.1's tree. No cell of
# release 1.1 is removed.
[frozen]
start = "build/ocana_cmp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.raw_limit*",
  "u_regs.previous_raw_limit*",
  "u_ctrl_cdc.held[2]*",
  "u_ctrl_cdc.held[3]*",
  "u_ctrl_cdc.held[4]*",
  "u_ctrl_cdc.held[5]*",
  "u_ctrl_cdc.held[6]*",
  "u_ctrl_cdc.held[7]*",
  "u_ctrl_cdc.held[8]*",
  "u_ctrl_cdc.held[9]*",
  "u_ctrl_cdc.held[10]*",
  "u_ctrl_cdc.held[11]*",
  "u_ctrl_cdc.held[12]*",
  "u_ctrl_cdc.held[13]*",
  "u_ctrl_cdc.held[14]*",
  "u_ctrl_cdc.dst_word[2]*",
  "u_ctrl_cdc.dst_word[3]*",
  "u_ctrl_cdc.dst_word[4]*",
  "u_ctrl_cdc.dst_word[5]*",
  "u_ctrl_cdc.dst_word[6]*",
  "u_ctrl_cdc.dst_word[7]*",
  "u_ctrl_cdc.dst_word[8]*",
  "u_ctrl_cdc.dst_word[9]*",
  "u_ctrl_cdc.dst_word[10]*",
  "u_ctrl_cdc.dst_word[11]*",
  "u_ctrl_cdc.dst_word[12]*",
  "u_ctrl_cdc.dst_word[13]*",
  "u_ctrl_cdc.dst_word[14]*",
  "u_distributor.raw_limit*",
  "u_lane0.u_control.raw_limit*",
  "u_lane1.u_control.raw_limit*",
  "scan_lockup_1_eco",
  "scan_lockup_2_eco"
]
reason = "new clock sinks of the ECO: the raw limit registers of u_regs, u_ctrl_cdc bits 14 to 2, u_distributor and the lane controls, and the two lockup latches of scan chains 1 and 2"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 748

[[goal]]
figure = "nets_rerouted"

# A page whose coded length equals its raw limit must go coded. With the compare made
# "at or over" in the patched copy, the bench's raw-limit run must fail.
[[fault]]
name = "raw_limit_at_or_over"
build = "sed -i 's/done_length > raw_limit/done_length >= raw_limit/' build/raw_limit/src/rtl/cmp_lane_control.sv"
fails = "bench"
