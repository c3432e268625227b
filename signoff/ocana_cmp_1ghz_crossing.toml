# Word crossings repaired at 1 GHz: release 1.5's layout with the repair added as a functional change
# on new cells, every other cell left in place
include = "signoff/ocana_cmp_1ghz_crossing.limits.toml"
design = "grade/1ghz_crossing/design.json"

# Page buffer macro, simulated with the write-through model
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Release 1.4's source with the crossing repair patched in last, resynthesized on the 1 GHz grade's
# constraints as the reference of equivalence
[files]
synth = "build/ocana_cmp_1ghz_crossing/1_synth.v"
def = "build/ocana_cmp_1ghz_crossing/final.def"
gds = "build/ocana_cmp_1ghz_crossing/final.gds"

[[mode]]
name = "func"
sdc = ["grade/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/1ghz/shift.sdc"]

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

# Functional change
# Ports, pins, outline, placement and clock tree are those of release 1.5's final DEF. The change adds
# cells on free sites and moves none.
[frozen]
start = "build/ocana_cmp_1ghz_low_power/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the crossing repair adds a few gates to release 1.5's routed layout and leaves every start cell in place"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "nets_rerouted"

# Targets of release 1.5, unchanged
# Power on the sustained workload at most 15% below release 1.3's 76.3 mW, and fewer routed
# standard cells than release 1.3's 39,766. Hold buffers are counted by the project's own check.
[[goal]]
figure = "power_mw"
max = 64.9

[[goal]]
figure = "placed_cells"
max = 39765

# A page buffer whose clock gate never opens is never written or read, so the bench must fail.
[[fault]]
name = "page_buffer_gate_closed"
build = '''sed -i "s/[.]enable      (enable),/.enable      (1'b0),/" build/ocana_cmp_1ghz_crossing/src/rtl/cmp_sram_256x128.sv'''
fails = "bench"

# A page whose coded length equals its raw limit must go coded, as in release 1.2.
[[fault]]
name = "raw_limit_at_or_over"
build = "sed -i 's/done_length > raw_limit/done_length >= raw_limit/' build/ocana_cmp_1ghz_crossing/src/rtl/cmp_lane_control.sv"
fails = "bench"

# A return to idle that keeps the held word delivers the word from before a reset to a destination
# that leaves reset first, so the bench's reset overlap run must fail.
[[fault]]
name = "return_keeps_held_word"
build = "sed -i '/request <= 1.b0;/{n;/held <= src_word;/d}' build/ocana_cmp_1ghz_crossing/src/rtl/cmp_word_cdc.sv"
fails = "bench"
