FREQUENCY PORT "clk_fast" 150 MHz;
FREQUENCY PORT "clk_slow" 90 MHz;
