# Clocks entering the device
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "adc0_dclk" 200 MHZ;
FREQUENCY PORT "adc1_dclk" 200 MHZ;
FREQUENCY PORT "spi_sclk" 20 MHZ;

# PLL and divider outputs, the same as nextpnr derives from the inputs
FREQUENCY NET "dp_clk" 100 MHZ;
FREQUENCY NET "ctl_clk" 50 MHZ;
FREQUENCY NET "link_eclk" 200 MHZ;
FREQUENCY NET "tx_link_clk" 100 MHZ;
FREQUENCY NET "adc_clk[0]" 100 MHZ;
FREQUENCY NET "adc_clk[1]" 100 MHZ;
