# Pin constraints with planted faults for the pin check self-test

# correct lines
LOCATE COMP "clk_ref" SITE "B29";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref" 25 MHZ;
LOCATE COMP "rx0_data[0]" SITE "N6";
IOBUF PORT "rx0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "tx0_clk" SITE "K27";
IOBUF PORT "tx0_clk" IO_TYPE=LVDS;

# forwarded clock on a pin without PCLK
LOCATE COMP "rx0_clk" SITE "K6";
IOBUF PORT "rx0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;

# link 1 lane in bank 7
LOCATE COMP "rx1_data[0]" SITE "L2";
IOBUF PORT "rx1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;

# lane on the complement pin of rx0_data[0]
LOCATE COMP "rx0_data[1]" SITE "N7";
IOBUF PORT "rx0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# differential input on a D pin
LOCATE COMP "rx0_data[2]" SITE "J6";
IOBUF PORT "rx0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;

# input without termination
LOCATE COMP "rx0_data[3]" SITE "H6";
IOBUF PORT "rx0_data[3]" IO_TYPE=LVDS;

# LVDS output on a B pin
LOCATE COMP "tx0_data[0]" SITE "L30";
IOBUF PORT "tx0_data[0]" IO_TYPE=LVDS;

# 3.3 V standard in a 2.5 V bank
LOCATE COMP "tx1_data[0]" SITE "P28";
IOBUF PORT "tx1_data[0]" IO_TYPE=LVCMOS33;

# host pin on the output side
LOCATE COMP "irq" SITE "J29";
IOBUF PORT "irq" IO_TYPE=LVCMOS33;

# two ports on one pin
LOCATE COMP "rdy[0]" SITE "K1";
LOCATE COMP "rdy[1]" SITE "K1";
IOBUF PORT "rdy[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rdy[1]" IO_TYPE=LVCMOS25;

# no I/O standard
LOCATE COMP "rdy[2]" SITE "U2";

# pin outside the package
LOCATE COMP "rdy[3]" SITE "Z99";
IOBUF PORT "rdy[3]" IO_TYPE=LVCMOS25;

# constraint without a port
LOCATE COMP "spare_led" SITE "A22";

# wrong supply and clock
BANK 7 VCCIO 3.3 V;
FREQUENCY NET "clk_core" 80 MHZ;

# statement without SITE
LOCATE COMP "qspi_cs_n" "C19";
