# CLOCK
# The views carry the slice's own delays only. Ports get no driving cell,
# because write_timing_model would count it into every arc, and no derates
# or uncertainty, which the top applies itself.
create_clock -name clk -period 833.3 [get_ports clk]
set_propagated_clock [get_clocks clk]
