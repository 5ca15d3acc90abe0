# out-of-context targets, a third above the 61.44 MHz loop clock and the 122.88 MHz local clock
ctx.addClock("loop_clk", 82.0)
ctx.addClock("local_clk", 163.0)
