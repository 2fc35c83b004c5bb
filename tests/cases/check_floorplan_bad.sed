# the first west SRAM turned back, so that its pins face the slice edge
0,/\(fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/
# one output pin raised above the slice's top layer
/^ *- land_valid + NET/,/FIXED/s/LAYER M5/LAYER M7/
