# Partition detailed routing settings

# Router passes
# The router's first pass on this placement ends with about 40,000 violations
# after 33 minutes at 12 threads, and its second pass took 70 minutes and
# left 21,090, so the first full pass stops after the first pass and leaves
# its violations listed.
set detailed_route_iterations 0
