s/^\(    - g_slice\\\[3\\\]\.u_slice eca_slice + FIXED ( \)\([0-9]*\) /\1999999 /
