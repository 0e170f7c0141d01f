# ADC link 1, bank 3, forwarded clock on a PCLK pin
LOCATE COMP "adc1_dclk" SITE "H24";
LOCATE COMP "adc1_frame" SITE "K25";
LOCATE COMP "adc1_data[0]" SITE "K24";
LOCATE COMP "adc1_data[1]" SITE "L25";
LOCATE COMP "adc1_data[2]" SITE "K26";
LOCATE COMP "adc1_data[3]" SITE "N26";
LOCATE COMP "adc1_data[4]" SITE "N24";
LOCATE COMP "adc1_data[5]" SITE "P23";
LOCATE COMP "adc1_data[6]" SITE "P21";
LOCATE COMP "adc1_data[7]" SITE "R23";

# LVDS inputs
IOBUF PORT "adc1_dclk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc1_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
