# backend 3's and backend 4's valid pins trade places
s/^    - bk_valid\[3\] + NET bk_valid\[3\] /    - swapped + NET swapped /
s/^    - bk_valid\[4\] + NET bk_valid\[4\] /    - bk_valid[3] + NET bk_valid[3] /
s/^    - swapped + NET swapped /    - bk_valid[4] + NET bk_valid[4] /
