# Layout settings of the 1 GHz grade of the low-power layout

# Take release 1.3's settings, then release 1.4's
# They agree on the outline and the LVT step and share no other knob or step. The lead, the
# dictionary feed and the stream-input pad are set again below.
source grade/1ghz/settings.tcl
source low_power/settings.tcl

# Hold the page buffer lead at FF to 63 ps at the tree stage
# Routing took up to 9.3 ps of lane 1's lead at FF (first trial: 55.2 ps after the tree, 45.9 ps
# routed), against the 51 ps that this layout must keep.
dict set flow_settings lead_fast_ps 63.0

# Feed the dictionary's runs of eight gates from a BUFx12f, not a BUFx4
# At 1 GHz the BUFx4 took 54 ps at SS with a 65 ps slew on its eight gates, so the 4,096
# dictionary registers were clocked 30 ps after the rest. That moved the mean arrival that the port
# budgets count from, and the output stream kept only 10 ps of setup.
proc flow_step_cts_repair {} {
  source flow/scan.tcl
  source flow/scan_tree.tcl
  source flow/gate_order.tcl
  foreach lane {0 1} {
    gate_order_feeds "u_lane$lane.u_dictionary.gen_entry\[*\].u_gate.u_icg" 8 BUFx12f_ASAP7_75t_L
  }
  scan_restitch_by_tree $::reports/scan_chains.txt
  estimate_parasitics -placement
}

# Keep 65 ps of setup through the routing ECO's hold repairs
# The ECO repairs setup to 65 ps, then hold, and its hold repairs took the output stream from
# +73.0 ps to +19.0 ps at SS after routing, so it missed with the tracks filled. On an earlier
# trial's routed layout, hold repairs kept to a 65 ps setup margin left it at +67.1 ps, against
# +28.5 ps without, and met hold as before.
dict set flow_settings eco_hold_repair_options {-setup_margin 65}

# Pad hold of the paths from the stream inputs alone
# The 32 ps pad stands for the chip's launch register, which the filled tracks do not slow. Set as
# an uncertainty on the clock pins of the 341 registers behind the stream inputs, it also padded
# every path from a register into them: on the first trial's routed layout it put 802 ends at FF
# under the repair's margin, 345 of them scan links, against 342 with those paths left out. They
# are left out of the padded repair alone, and the repair after it holds them to the usual margin.
proc flow_step_eco_repair {} {
  repair_timing -setup -setup_margin [flow_setting eco_setup_margin 0]

  set pins [stream_input_register_clock_pins]
  set registers [get_cells [lsort -unique [lmap pin $pins {sta::get_full_name [$pin instance]}]]]
  set padded [expr {8 + [flow_setting port_hold_padding_ps 0]}]
  puts "settings: hold of the paths from the stream inputs into [llength $pins] registers repaired with $padded ps of uncertainty"
  set_clock_uncertainty -hold $padded $pins
  set_false_path -hold -from [all_registers] -to $registers
  repair_timing -hold -hold_margin $::hold_margin {*}[flow_setting eco_hold_repair_options {}]
  unset_path_exceptions -hold -from [all_registers] -to $registers
  set_clock_uncertainty -hold 8 $pins
}
