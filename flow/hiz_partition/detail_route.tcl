# Partition detailed routing settings

# Router passes
# The first pass on this placement ends with about 40,000 violations after 33
# minutes at 12 threads, and the second pass takes about an hour, so the
# first full pass stops after one pass and leaves its violations listed.
set detailed_route_iterations 1
