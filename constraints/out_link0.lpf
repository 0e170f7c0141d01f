# Output link 0, bank 7, true LVDS outputs on A/B pairs
LOCATE COMP "link0_clk" SITE "J6";
LOCATE COMP "link0_data[0]" SITE "D4";
LOCATE COMP "link0_data[1]" SITE "D2";
LOCATE COMP "link0_data[2]" SITE "F2";
LOCATE COMP "link0_data[3]" SITE "F5";

# LVDS outputs
IOBUF PORT "link0_clk" IO_TYPE=LVDS;
IOBUF PORT "link0_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link0_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link0_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link0_data[3]" IO_TYPE=LVDS;
