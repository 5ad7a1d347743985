LOCATE COMP "clk_a" SITE "AD1";
LOCATE COMP "clk_b" SITE "Y3";
LOCATE COMP "d" SITE "Y1";
LOCATE COMP "q" SITE "W1";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
IOBUF PORT "d" IO_TYPE=LVCMOS25;
IOBUF PORT "q" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
FREQUENCY PORT "clk_b" 80 MHZ;
