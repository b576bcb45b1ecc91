import os

# every clock input of the unit gets the same target, except the engine clock of a whole link
frequency = float(os.environ.get("OOC_FREQ", "200"))
engine = float(os.environ.get("OOC_ENG_FREQ", frequency))
for name in ["clk", "wr_clk", "rd_clk", "rx_clk", "rx_sclk", "tx_sclk"]:
    if name in ctx.nets:
        ctx.addClock(name, frequency)
if "eng_clk" in ctx.nets:
    ctx.addClock("eng_clk", engine)
