# Ties the first SE pin of a stitched netlist (a clock gate's or a scan flop's) low, so that part of a chain stops shifting
0,/\.SE([^)]*)/s//.SE(1'b0)/
