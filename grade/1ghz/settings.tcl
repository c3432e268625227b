# Layout settings of the 1 GHz grade

# Keep the released outline
# The box is 263.68 x 164.80 um with the notch from (158.08, 90.56).
dict set flow_settings outline_um {263.68 164.80 158.08 90.56}

# Keep flops, latches and clock gates in LVT from placement on, as the later stages do
proc flow_step_place_start {} {
  set_dont_use {ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
}

# Repair setup after the tree to 70 ps
# With the reserved tracks filled, the coupling of the clock trunks costs register paths 50 to
# 60 ps of setup, which the repairs on the layout's own parasitics never see.
dict set flow_settings cts_setup_margin 70

# Repair setup again in the routing ECO, ahead of its hold repair
# Routing takes back up to 25 ps of the tree stage's margin from one run to the next.
dict set flow_settings eco_setup_margin 65

# Pad hold of the registers behind the stream inputs by 32 ps
# With the reserved tracks filled, a path from an input port keeps its launch at the chip's
# register, so the coupling that slows the block's capture clock is not cancelled by a shared clock
# path, and m_axis_tready into the gather missed hold at the fast corner by up to 7.8 ps. The pad is
# their hold uncertainty during the ECO's repair alone.
dict set flow_settings port_hold_padding_ps 32

proc stream_input_register_clock_pins {} {
  set pins {}
  foreach pin [get_fanout -from [get_ports {s_axis_t* m_axis_tready}] -endpoints_only] {
    set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    if {$clock_pin ne [get_full_name $pin] && [sta::find_pin $clock_pin] ne "NULL"} {
      lappend pins $clock_pin
    }
  }
  return [lmap name [lsort -unique $pins] {sta::find_pin $name}]
}

proc flow_step_eco_repair {} {
  repair_timing -setup -setup_margin [flow_setting eco_setup_margin 0]

  set pins [stream_input_register_clock_pins]
  set padded [expr {8 + [flow_setting port_hold_padding_ps 0]}]
  puts "settings: hold of [llength $pins] registers behind the stream inputs repaired with $padded ps of uncertainty"
  set_clock_uncertainty -hold $padded $pins
  repair_timing -hold -hold_margin $::hold_margin
  set_clock_uncertainty -hold 8 $pins
}
