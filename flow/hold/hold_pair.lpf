# ============================================================================
# hold_pair.lpf   Pins and clock of the hold test pair
# ============================================================================

LOCATE COMP "clk" SITE "A2";
IOBUF  PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHZ;

LOCATE COMP "d" SITE "D5";
IOBUF  PORT "d" IO_TYPE=LVCMOS33;

LOCATE COMP "q" SITE "D6";
IOBUF  PORT "q" IO_TYPE=LVCMOS33;
