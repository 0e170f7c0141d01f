# Output link 1, bank 2, true LVDS outputs on A/B pairs
LOCATE COMP "link1_clk" SITE "J21";
LOCATE COMP "link1_data[0]" SITE "D23";
LOCATE COMP "link1_data[1]" SITE "D25";
LOCATE COMP "link1_data[2]" SITE "F25";
LOCATE COMP "link1_data[3]" SITE "F22";

# LVDS outputs
IOBUF PORT "link1_clk" IO_TYPE=LVDS;
IOBUF PORT "link1_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link1_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link1_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link1_data[3]" IO_TYPE=LVDS;
