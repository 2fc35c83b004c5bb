s/^\(    - spare_04_inv_0 INVx1_ASAP7_75t_R + PLACED ( \)[0-9]* [0-9]*/\15000 60000/
