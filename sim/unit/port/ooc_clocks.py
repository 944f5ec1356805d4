# clock targets of the out-of-context port run, a third above the nominal receive and transmit rates
ctx.addClock("rx_clk", 167)
ctx.addClock("tx_clk", 167)
ctx.addClock("eng_clk", 120)
