# The product's sites for the reference clock, both ADC clocks and data, and both link clocks
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "adc0_dclk" SITE "H3";
LOCATE COMP "adc0_data" SITE "K3";
LOCATE COMP "adc1_dclk" SITE "H24";
LOCATE COMP "adc1_data" SITE "K24";
IOBUF PORT "adc0_dclk" IO_TYPE=LVDS;
IOBUF PORT "adc0_data" IO_TYPE=LVDS;
IOBUF PORT "adc1_dclk" IO_TYPE=LVDS;
IOBUF PORT "adc1_data" IO_TYPE=LVDS;
FREQUENCY PORT "adc0_dclk" 200 MHZ;
FREQUENCY PORT "adc1_dclk" 200 MHZ;
LOCATE COMP "link0_clk" SITE "J6";
LOCATE COMP "link1_clk" SITE "J21";
IOBUF PORT "link0_clk" IO_TYPE=LVDS;
IOBUF PORT "link1_clk" IO_TYPE=LVDS;
LOCATE COMP "marker[0]" SITE "B4";
LOCATE COMP "marker[1]" SITE "A4";
LOCATE COMP "marker[2]" SITE "D5";
LOCATE COMP "marker[3]" SITE "C5";
