# the slice's scan flops lost, as if they had been taken for taps
/^    - /s/ SDFHx[0-9]*_ASAP7_75t_[RLS]* / TAPCELL_ASAP7_75t_R /
