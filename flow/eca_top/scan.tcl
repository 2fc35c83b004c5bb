# chains 0 to 31 are the slices' own and pass straight through the top
set scan_chains {32 core_clk 33 core_clk 34 reg_clk}
set async_ports {core_rst_n reg_rst_n}
