# backend 0's valid pin moved 100 um east in the abstract
/^  PIN bk_valid\[0\]$/,/^  END bk_valid\[0\]$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) /RECT  1\1 0 1\2 /
