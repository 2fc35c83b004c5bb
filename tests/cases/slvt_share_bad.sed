# every regular-Vt cell of the slice turned into its SLVT twin
/^    - /{/TAPCELL/!s/_ASAP7_75t_R /_ASAP7_75t_SL /}
