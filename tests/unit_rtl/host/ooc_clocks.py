# out-of-context targets, a third above the domain clocks
ctx.addClock("ctrl_clk", 67)
ctx.addClock("eng_clk", 120)
