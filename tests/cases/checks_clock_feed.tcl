# Bad input for the clock slew check: the shift clock's feed into the rx0
# clock mux loaded as if a long wire hung on it, ahead of the tree's root.
set feed [get_nets -of_objects [get_pins u_rx_clk_mux0.u_mux/B1]]
set_load 400 $feed
