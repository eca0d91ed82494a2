# Top ECO routing settings

# Route from the guides
# In trial 6 the router's first pass over the repaired database left 13,845
# violations, more than the 10,089 of the first pass from the guides, and its
# third pass stopped with DRT-1231. Routing every net again from its guides
# took 73 minutes in the routing stage and converged.
set eco_route_from_guides 1

# The placement estimate is left as the platform gives it: on the routed
# database of trial 9, 478 sampled nets (every 40th net of 2 to 40 pins) had
# 0.98 times their estimated wire capacitance once extracted (median 1.01).
