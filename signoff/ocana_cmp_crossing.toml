# Word crossings repaired at 850 MHz: a metal-only change of the interrupt test bit's layout, made
# with its free spare cells
include = "signoff/ocana_cmp_crossing.limits.toml"
design = "eco/crossing/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The interrupt test bit's source with the crossing repair patched in last, resynthesized as the
# reference of equivalence; the layout is the interrupt test bit's with spare cells connected on metal
[files]
synth = "build/ocana_cmp_crossing/1_synth.v"
def = "build/ocana_cmp_crossing/final.def"
gds = "build/ocana_cmp_crossing/final.gds"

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

# Metal-only change
# The base layers, ports, pins and outline are those of the interrupt test bit's final DEF: no cell is
# added, removed, moved or resized, and the change is wired on metal and vias alone.
[frozen]
start = "build/ocana_cmp_irq_test/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the crossing repair is a metal-only change, made on spare cells that the interrupt test bit's layout leaves free"

# Targets of the change
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "placed_cells"
max = 38857

# A page buffer whose clock gate never opens is never written or read, so the bench must fail.
[[fault]]
name = "page_buffer_gate_closed"
build = '''sed -i "s/[.]enable      (enable),/.enable      (1'b0),/" build/ocana_cmp_crossing/src/rtl/cmp_sram_256x128.sv'''
fails = "bench"

# A page whose coded length equals its raw limit must go coded, as in release 1.2.
[[fault]]
name = "raw_limit_at_or_over"
build = "sed -i 's/done_length > raw_limit/done_length >= raw_limit/' build/ocana_cmp_crossing/src/rtl/cmp_lane_control.sv"
fails = "bench"

# IRQ_TEST must drive irq whatever the causes hold.
[[fault]]
name = "irq_test_not_on_irq"
build = "sed -i 's/ | irq_test_next;/;/' build/ocana_cmp_crossing/src/rtl/cmp_regs.sv"
fails = "bench"

# A read in the data phase of a write to CTRL must return IRQ_TEST's value before the write.
[[fault]]
name = "irq_test_read_after_write"
build = "sed -i 's/{previous_irq_test, previous_ctrl}/{irq_test, previous_ctrl}/' build/ocana_cmp_crossing/src/rtl/cmp_regs.sv"
fails = "bench"

# A return to idle that keeps the held word delivers the word from before a reset to a destination
# that leaves reset first, so the bench's reset overlap run must fail.
[[fault]]
name = "return_keeps_held_word"
build = "sed -i '/request <= 1.b0;/{n;/held <= src_word;/d}' build/ocana_cmp_crossing/src/rtl/cmp_word_cdc.sv"
fails = "bench"
