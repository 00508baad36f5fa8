# A whole functional period of setup and hold uncertainty on clk, so that both checks of the
# functional mode fail on any layout.
set_clock_uncertainty -setup 7.52 [get_clocks clk]
set_clock_uncertainty -hold 7.52 [get_clocks clk]
