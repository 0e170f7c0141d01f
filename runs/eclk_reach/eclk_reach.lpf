# Same sites as the product's reference clock and link clock pins
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "marker" SITE "B4";
IOBUF PORT "marker" IO_TYPE=LVCMOS33;
LOCATE COMP "link0_clk" SITE "J6";
IOBUF PORT "link0_clk" IO_TYPE=LVDS;
LOCATE COMP "link1_clk" SITE "J21";
IOBUF PORT "link1_clk" IO_TYPE=LVDS;
