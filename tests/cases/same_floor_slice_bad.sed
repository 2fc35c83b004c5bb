s/^\(    - g_ram\\\[1\\\]\.u_ram\.u_macro fakeregfile_128x64 + FIXED ( 1080 \)89760 /\190030 /
/^    - core_clk + NET core_clk /,/+ FIXED/s/+ FIXED ( 31116 174918 )/+ FIXED ( 31260 174918 )/
