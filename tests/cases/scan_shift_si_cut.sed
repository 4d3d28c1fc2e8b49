# Ties the scan input of the first scan flop in a stitched netlist low, which breaks its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
