# the scan input of the first flop in the netlist tied low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
