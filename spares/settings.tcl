# Layout settings of the ECO-ready layout

# Take release 1.4's settings
# The outline, the LVT step, the 50 um tree spans, the dictionary feed runs and the scan stitch in
# tree order are kept as they are.
source low_power/settings.tcl
rename flow_step_place_start low_power_place_start

# Insert the spare groups after a first placement
# Each group is a block of three rows about 2.5 um wide. Its centre lies within 19 um of every row
# place that it covers, which leaves 6 um for the block's own size and for legalization within the
# 25 um reach. The groups beside the register slave, the control crossing, the gather and the lanes'
# control come on top. The spares are in place before the chains are stitched and the trees are
# built, so their flops are scanned and clocked like every register.
proc flow_step_place_start {} {
  low_power_place_start
  source flow/spares.tcl
  global_placement -skip_io -density [flow_setting place_density 0.62]
  spares_insert 19.0 19.0 {
    {regs u_regs.*}
    {ctrlcdc u_ctrl_cdc.*}
    {gather u_gather.*}
    {lane0ctl u_lane0.u_control.*}
    {lane1ctl u_lane1.u_control.*}
  } $::reports/spares.rpt
  spares_hold
}

# Check the V0s again after the routing ECO's V0 repair, and route again what it buried
# On sp-final the one-pass repair routed spare_r3c7_tie_lo again for one V0 and buried the V0 of
# spare_r3c7_aoi21 beside it.
dict set flow_settings eco_via0_rounds 3

# Legalize the spares with the padding of every cell
proc flow_step_place_repair {} {
  spares_release
}

# Hold the page buffer lead at FF to 60 ps at the tree stage
# The tree's repair and routing took up to 7 ps of lane 1's lead at FF (55 ps after the tree, 48.6 ps
# routed on sp-t5), against the 51 ps that this layout must keep.
dict set flow_settings lead_fast_ps 60.0

# Repair setup to 120 ps after the tree and in routing, and to 110 ps in the routing ECO
# With the reserved tracks filled and the shared clock path held to its routed credit, lane 1's CRC-32
# lost 136 ps on sp-t5 (+101.7 ps empty, -34.6 ps held), and the input stream's control into the
# gather lost 83 ps of its +81.5 ps with the tracks filled.
dict set flow_settings cts_setup_margin 120
dict set flow_settings route_setup_margin 120
dict set flow_settings eco_setup_margin 110
dict set flow_settings eco_hold_repair_options {-setup_margin 110}
proc flow_step_eco_repair {} {
  repair_timing -setup -setup_margin [flow_setting eco_setup_margin 0]
}
