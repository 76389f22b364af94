# fallow-rm pins and clocks, LFE5U-85F-8 in CABGA756

# bank supplies
# nextpnr skips BANK lines and takes each bank voltage from the IO_TYPE of its pins.
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# reference clock, bank 1 (URC_GPLL1T_IN, dedicated input of PLL B)
LOCATE COMP "clk_ref" SITE "B29";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref" 25 MHZ;

# PLL outputs and the shared transmit word clock
FREQUENCY NET "clk_core" 90 MHZ;
FREQUENCY NET "clk_tx_edge" 250 MHZ;
FREQUENCY NET "tx_word_clk" 125 MHZ;

# on-chip oscillator of the clock monitor
# OSCG runs at 310 MHz / 4 = 77.5 MHz nominal. Its tolerance is taken as +/-15 % (an assumed
# datasheet figure), so the clock is timed at the fast end, 77.5 MHz x 1.15.
FREQUENCY NET "osc_clk" 89.125 MHZ;

# board control, bank 1
LOCATE COMP "rst_n" SITE "F20";
LOCATE COMP "slot_strobe" SITE "D20";
LOCATE COMP "irq" SITE "A22";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "slot_strobe" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "irq" IO_TYPE=LVCMOS33 DRIVE=8;

# host QSPI, bank 1, SCK on PCLKT1_0
LOCATE COMP "qspi_sck" SITE "A18";
LOCATE COMP "qspi_cs_n" SITE "C19";
LOCATE COMP "qspi_io[0]" SITE "D19";
LOCATE COMP "qspi_io[1]" SITE "E19";
LOCATE COMP "qspi_io[2]" SITE "F19";
LOCATE COMP "qspi_io[3]" SITE "A20";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 DRIVE=8;
FREQUENCY PORT "qspi_sck" 50 MHZ;

# input link 0, bank 7, forwarded clock on PCLKT7_0
LOCATE COMP "rx0_clk" SITE "P6";
LOCATE COMP "rx0_data[0]" SITE "N6";
LOCATE COMP "rx0_data[1]" SITE "N3";
LOCATE COMP "rx0_data[2]" SITE "L7";
LOCATE COMP "rx0_data[3]" SITE "K6";
LOCATE COMP "rx0_data[4]" SITE "K5";
LOCATE COMP "rx0_data[5]" SITE "H6";
LOCATE COMP "rx0_data[6]" SITE "L2";
LOCATE COMP "rx0_data[7]" SITE "J4";
IOBUF PORT "rx0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx0_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx0_clk" 250 MHZ;
FREQUENCY NET "rx_word_clk[0]" 125 MHZ;

# ready of carriers 0 and 1, bank 7
LOCATE COMP "rdy[0]" SITE "K1";
LOCATE COMP "rdy[1]" SITE "L1";
IOBUF PORT "rdy[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rdy[1]" IO_TYPE=LVCMOS25;

# input link 1, bank 6, forwarded clock on PCLKT6_0
LOCATE COMP "rx1_clk" SITE "R7";
LOCATE COMP "rx1_data[0]" SITE "P5";
LOCATE COMP "rx1_data[1]" SITE "R6";
LOCATE COMP "rx1_data[2]" SITE "U6";
LOCATE COMP "rx1_data[3]" SITE "R4";
LOCATE COMP "rx1_data[4]" SITE "T4";
LOCATE COMP "rx1_data[5]" SITE "V6";
LOCATE COMP "rx1_data[6]" SITE "P2";
LOCATE COMP "rx1_data[7]" SITE "R3";
IOBUF PORT "rx1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx1_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx1_clk" 250 MHZ;
FREQUENCY NET "rx_word_clk[1]" 125 MHZ;

# ready of carriers 2 and 3, bank 6
LOCATE COMP "rdy[2]" SITE "U2";
LOCATE COMP "rdy[3]" SITE "U3";
IOBUF PORT "rdy[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rdy[3]" IO_TYPE=LVCMOS25;

# output link 0, bank 2, true LVDS pairs
LOCATE COMP "tx0_clk" SITE "K27";
LOCATE COMP "tx0_data[0]" SITE "L31";
LOCATE COMP "tx0_data[1]" SITE "H27";
LOCATE COMP "tx0_data[2]" SITE "N30";
LOCATE COMP "tx0_data[3]" SITE "N27";
IOBUF PORT "tx0_clk" IO_TYPE=LVDS;
IOBUF PORT "tx0_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx0_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx0_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx0_data[3]" IO_TYPE=LVDS;

# output link 1, bank 3, true LVDS pairs
LOCATE COMP "tx1_clk" SITE "R29";
LOCATE COMP "tx1_data[0]" SITE "P28";
LOCATE COMP "tx1_data[1]" SITE "R27";
LOCATE COMP "tx1_data[2]" SITE "P31";
LOCATE COMP "tx1_data[3]" SITE "N32";
IOBUF PORT "tx1_clk" IO_TYPE=LVDS;
IOBUF PORT "tx1_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx1_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx1_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx1_data[3]" IO_TYPE=LVDS;
