# the east slice pushed to the east edge of the top
s/^\(    - g_slice\\\[7\\\]\.u_slice eca_slice + FIXED ( \)[0-9]* /\1540000 /
