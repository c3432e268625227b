# Layout settings of the low-power layout

# Keep the released outline
# The box is 263.68 x 164.80 um with the notch from (158.08, 90.56).
dict set flow_settings outline_um {263.68 164.80 158.08 90.56}

# Keep flops, latches and clock gates in LVT from placement on, as the later stages do
proc flow_step_place_start {} {
  set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
}

# Feed the registers behind the stream inputs from a branch of their own
# With the reserved tracks filled, their capture clock through the tree's trunks slowed by up to
# 75 ps against the port's launch, and the routing ECO padded each of the 128 data bits with about
# six hold buffers. The branch runs from the clock port on a fraction of that wire.
#
# Stitch the scan chains again in the order of the tree's leaves
# A chain link between two leaf nets crosses clock branches, and about 1,000 of release 1.2's
# hold buffers stood on such links, against 31 on the links within a leaf.
proc flow_step_cts_repair {} {
  source flow/port_branch.tcl
  set pins [port_branch_register_pins {s_axis_t*}]
  port_branch_build clk $pins 32 5.0
  source flow/scan_tree.tcl
  scan_restitch_by_tree $::reports/scan_chains.txt
  estimate_parasitics -placement
}
