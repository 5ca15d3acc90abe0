# dfc_top pins and clocks, LFE5U-85F-8 CABGA381

# Radio link, bank 7, 2.5 V
FREQUENCY PORT "radio_clk" 122.88 MHz;
LOCATE COMP "radio_clk" SITE "A4";
IOBUF PORT "radio_clk" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "radio_data[0]" SITE "B5";
LOCATE COMP "radio_data[1]" SITE "C4";
LOCATE COMP "radio_data[2]" SITE "A3";
LOCATE COMP "radio_data[3]" SITE "C3";
LOCATE COMP "radio_frame" SITE "F4";
IOBUF PORT "radio_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "radio_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "radio_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "radio_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "radio_frame" IO_TYPE=LVDS DIFFRESISTOR=100;

# Baseband link, bank 2, 2.5 V, true LVDS outputs on A/B pairs
LOCATE COMP "bb_clk" SITE "H18";
LOCATE COMP "bb_data[0]" SITE "D18";
LOCATE COMP "bb_data[1]" SITE "F17";
LOCATE COMP "bb_data[2]" SITE "K16";
LOCATE COMP "bb_frame" SITE "C20";
IOBUF PORT "bb_clk" IO_TYPE=LVDS;
IOBUF PORT "bb_data[0]" IO_TYPE=LVDS;
IOBUF PORT "bb_data[1]" IO_TYPE=LVDS;
IOBUF PORT "bb_data[2]" IO_TYPE=LVDS;
IOBUF PORT "bb_frame" IO_TYPE=LVDS;

# Reference and reset, bank 8, 3.3 V
FREQUENCY PORT "ref_clk" 30.72 MHz;
LOCATE COMP "ref_clk" SITE "R1";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

LOCATE COMP "reset_n" SITE "T1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# SPI and interrupt, bank 8, 3.3 V
FREQUENCY PORT "spi_sck" 25 MHz;
LOCATE COMP "spi_sck" SITE "U1";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;

LOCATE COMP "spi_cs_n" SITE "U2";
LOCATE COMP "spi_mosi" SITE "V1";
LOCATE COMP "spi_miso" SITE "T3";
LOCATE COMP "irq_n" SITE "R3";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8;
