# Clocks
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "adc0_dclk" 200 MHZ;
FREQUENCY PORT "adc1_dclk" 200 MHZ;
FREQUENCY PORT "spi_sclk" 20 MHZ;
