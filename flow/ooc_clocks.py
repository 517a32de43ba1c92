ctx.addClock("clk_sram", 200)
ctx.addClock("clk_sram_cap", 200)
ctx.addClock("clk_core", 125)
