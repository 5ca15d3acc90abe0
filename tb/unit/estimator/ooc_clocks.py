# out-of-context targets, a third above the 122.88 MHz local and 61.44 MHz loop clocks
ctx.addClock("local_clk", 163.0)
ctx.addClock("loop_clk", 82.0)
