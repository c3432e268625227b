# Layout settings of the 1 GHz grade
# The stages read these through flow_setting and flow_step (flow/settings.tcl). Whatever is not
# set here is the block's own.

# The released outline: the 263.68 x 164.80 um box with the notch from (158.08, 90.56)
dict set flow_settings outline_um {263.68 164.80 158.08 90.56}
