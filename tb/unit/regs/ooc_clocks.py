# out-of-context targets, a third above the 122.88 MHz local clock, and SPI at 25 MHz
ctx.addClock("local_clk", 163.0)
ctx.addClock("spi_sck", 25.0)
