# Partition routing settings

# Capacity kept back for the detailed router
# At the platform's 0.25 on every layer, global routing still had overflow
# after 22 extra iterations at the dense centre of the placement. At 0.10 it
# routes with none, with M2 and M3 at 44% and 46% of their tracks.
set route_adjustments {M2-M6 0.10}
