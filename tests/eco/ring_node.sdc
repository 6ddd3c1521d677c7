# Ring node alone, with the top's ring clock. Times in ps.
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
