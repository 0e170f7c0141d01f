LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "seen[0]" SITE "D4";
LOCATE COMP "seen[1]" SITE "D2";
LOCATE COMP "seen[2]" SITE "F2";
LOCATE COMP "seen[3]" SITE "F5";
IOBUF PORT "seen[0]" IO_TYPE=LVDS;
IOBUF PORT "seen[1]" IO_TYPE=LVDS;
IOBUF PORT "seen[2]" IO_TYPE=LVDS;
IOBUF PORT "seen[3]" IO_TYPE=LVDS;
