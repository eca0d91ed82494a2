# Partition routing settings

# Capacity kept back for the detailed router
# At the platform's 0.25 on every layer, three rounds of global routing left
# 39 overflowing edges on M4 to M6. At 0.15 it routes with none, with M2 and
# M3 at half of their tracks.
set route_adjustments {M2-M6 0.15}
