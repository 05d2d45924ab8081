create_clock -name clk -period $::env(FLAT_SELFTEST_PERIOD) [get_ports clk]
set_clock_uncertainty -hold $::env(FLAT_SELFTEST_HOLD_MARGIN) [get_clocks clk]
set_input_delay 100 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
