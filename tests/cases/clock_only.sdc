# The partition's clock, without ports to budget
create_clock -name clk -period 7.8125 [get_ports clk]
