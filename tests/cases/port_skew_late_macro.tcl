# Page buffer clocked late

# Give the wire into one page buffer's clock pin a delay of 40 ps, which leaves
# that buffer less than 50 ps ahead of its registers at the fast corner.
set late_pin [get_pins u_lane0.u_ibuf0.u_macro/clk]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_pin 40
