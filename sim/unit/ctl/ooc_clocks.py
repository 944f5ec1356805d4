# nextpnr pre-pack script: ctl_clk a third above 50 MHz, the other domains at their units' out-of-context targets
ctx.addClock("ctl_clk", 67)
ctx.addClock("eng_clk", 120)
ctx.addClock("tx_clk", 167)
for port in range(4):
    ctx.addClock(f"rx_clk[{port}]", 167)
