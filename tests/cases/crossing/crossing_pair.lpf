FREQUENCY PORT "clk_a" 50 MHz;
FREQUENCY PORT "clk_b" 200 MHz;
