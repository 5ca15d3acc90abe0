# pins of dfc_top, with a local clock on the reference pin
FREQUENCY PORT "clock" 122.88 MHz;
LOCATE COMP "clock" SITE "R1";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;

LOCATE COMP "reset_n" SITE "T1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

FREQUENCY PORT "spi_sck" 25 MHz;
LOCATE COMP "spi_sck" SITE "U1";
LOCATE COMP "spi_cs_n" SITE "U2";
LOCATE COMP "spi_mosi" SITE "V1";
LOCATE COMP "spi_miso" SITE "T3";
LOCATE COMP "irq_n" SITE "R3";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8;
