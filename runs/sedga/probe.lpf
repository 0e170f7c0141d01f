# Bank 1, which the product's pin plan leaves without a signal
LOCATE COMP "clk" SITE "D13";
LOCATE COMP "enable" SITE "A14";
LOCATE COMP "start" SITE "A15";
LOCATE COMP "force_error" SITE "A16";
LOCATE COMP "error" SITE "A17";
LOCATE COMP "done" SITE "A18";
LOCATE COMP "in_progress" SITE "A19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "enable" IO_TYPE=LVCMOS33;
IOBUF PORT "start" IO_TYPE=LVCMOS33;
IOBUF PORT "force_error" IO_TYPE=LVCMOS33;
IOBUF PORT "error" IO_TYPE=LVCMOS33;
IOBUF PORT "done" IO_TYPE=LVCMOS33;
IOBUF PORT "in_progress" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;
