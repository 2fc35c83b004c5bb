set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
set async_ports {}
