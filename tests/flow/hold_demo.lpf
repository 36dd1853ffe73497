# ============================================================================
# hold_demo.lpf : pins and clocks of the hold demonstration designs
# ============================================================================

# ----------------------------------------------------------------------------
# clk and its gated copy
# ----------------------------------------------------------------------------

LOCATE    COMP "clk"          SITE "P3";
IOBUF     PORT "clk"          IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk"          100 MHz;
FREQUENCY NET  "gated_clock"  100 MHz;

LOCATE    COMP "enable"       SITE "A8";
IOBUF     PORT "enable"       IO_TYPE=LVCMOS33;
LOCATE    COMP "d"            SITE "B8";
IOBUF     PORT "d"            IO_TYPE=LVCMOS33;
LOCATE    COMP "q"            SITE "C8";
IOBUF     PORT "q"            IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Counter
# ----------------------------------------------------------------------------

LOCATE    COMP "count[0]"     SITE "A9";
IOBUF     PORT "count[0]"     IO_TYPE=LVCMOS33;
LOCATE    COMP "count[1]"     SITE "B9";
IOBUF     PORT "count[1]"     IO_TYPE=LVCMOS33;
LOCATE    COMP "count[2]"     SITE "C9";
IOBUF     PORT "count[2]"     IO_TYPE=LVCMOS33;
LOCATE    COMP "count[3]"     SITE "D9";
IOBUF     PORT "count[3]"     IO_TYPE=LVCMOS33;
