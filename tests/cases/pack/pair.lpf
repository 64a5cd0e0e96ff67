FREQUENCY NET "rx_clk" 143 MHz;

LOCATE COMP "din" SITE "H3";
IOBUF PORT "din" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sin" SITE "K2";
IOBUF PORT "sin" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rise_bit" SITE "A5";
IOBUF PORT "rise_bit" IO_TYPE=LVCMOS18;
LOCATE COMP "fall_bit" SITE "A6";
IOBUF PORT "fall_bit" IO_TYPE=LVCMOS18;
