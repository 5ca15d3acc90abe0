# out-of-context target for local_clk, a third above the 122.88 MHz datapath clock
ctx.addClock("local_clk", 163.0)
