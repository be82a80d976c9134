# the input of chain 3 tied low, so nothing shifts through it
s/(scan_in\[3\])/(1'b0)/g
