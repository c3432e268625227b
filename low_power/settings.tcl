# Layout settings of the low-power layout

# Keep the released outline
# The box is 263.68 x 164.80 um with the notch from (158.08, 90.56).
dict set flow_settings outline_um {263.68 164.80 158.08 90.56}

# Keep flops, latches and clock gates in LVT from placement on, as the later stages do
proc flow_step_place_start {} {
  set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
}

# Buffer the tree's long wires every 50 um
# A long trunk's own delay grows with the bus wires' coupling, which the launch and capture
# clocks of a path share only down to where they part. Short spans keep that delay small, and
# give lane 1's page buffers a feed of cells that keeps its lead at FF.
dict set flow_settings cts_options {-distance_between_buffers 50}

# Feed runs of eight dictionary entries' gates from one buffer, then stitch the scan chains
# again in the order of the tree's leaves
# Neighbouring entries on different leaf nets had up to 34 ps of skew between their clocks, and
# scan links between two leaf nets carried about 1,000 of release 1.2's hold buffers, against
# 31 on the links within a leaf.
proc flow_step_cts_repair {} {
  source flow/scan.tcl
  source flow/scan_tree.tcl
  source flow/gate_order.tcl
  foreach lane {0 1} {
    gate_order_feeds "u_lane$lane.u_dictionary.gen_entry\[*\].u_gate.u_icg" 8 BUFx4_ASAP7_75t_L
  }
  scan_restitch_by_tree $::reports/scan_chains.txt
  estimate_parasitics -placement
}
