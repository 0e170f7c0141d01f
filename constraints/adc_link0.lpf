# ADC link 0, bank 6, forwarded clock on a PCLK pin
LOCATE COMP "adc0_dclk" SITE "H3";
LOCATE COMP "adc0_frame" SITE "K2";
LOCATE COMP "adc0_data[0]" SITE "K3";
LOCATE COMP "adc0_data[1]" SITE "L2";
LOCATE COMP "adc0_data[2]" SITE "K1";
LOCATE COMP "adc0_data[3]" SITE "N1";
LOCATE COMP "adc0_data[4]" SITE "N3";
LOCATE COMP "adc0_data[5]" SITE "P4";
LOCATE COMP "adc0_data[6]" SITE "P6";
LOCATE COMP "adc0_data[7]" SITE "R4";

# LVDS inputs
IOBUF PORT "adc0_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc0_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
