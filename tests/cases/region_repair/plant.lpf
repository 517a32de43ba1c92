LOCATE COMP "clk" SITE "B3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHz;
LOCATE COMP "parity" SITE "C13";
IOBUF PORT "parity" IO_TYPE=LVCMOS33;
