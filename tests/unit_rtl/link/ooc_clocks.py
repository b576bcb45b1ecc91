import os

# every clock input of the unit gets the same target
frequency = float(os.environ.get("OOC_FREQ", "200"))
for name in ["clk", "wr_clk", "rd_clk", "eng_clk", "rx_clk", "rx_sclk", "tx_sclk"]:
    if name in ctx.nets:
        ctx.addClock(name, frequency)
