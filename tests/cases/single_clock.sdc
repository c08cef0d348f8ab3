# One core clock for the small bad inputs
create_clock -name clk -period 1000 [get_ports clk]
