# Reference clock, bank 0, ULC PLL input
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

# SPI, bank 0, sclk on PCLKT0_1
LOCATE COMP "spi_sclk" SITE "E11";
LOCATE COMP "spi_cs_n" SITE "B4";
LOCATE COMP "spi_mosi" SITE "A4";
LOCATE COMP "spi_miso" SITE "D5";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;

# PPS, reset and interrupt, bank 0
LOCATE COMP "pps" SITE "C5";
LOCATE COMP "reset_n" SITE "E6";
LOCATE COMP "irq_n" SITE "D6";
IOBUF PORT "pps" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
