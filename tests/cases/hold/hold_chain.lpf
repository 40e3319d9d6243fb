FREQUENCY PORT "clk" 100 MHz;
