# Clock limits that no built tree meets: 5 ps of clk_clus skew

STA_CLOCK_LIMITS = clk_fab 595 100 clk_atb 420 80 clk_clus 350 5 clk_apb 350 80
