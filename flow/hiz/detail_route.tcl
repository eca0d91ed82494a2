# Top detailed routing settings

# Router passes
# Global routing uses about a tenth of the top's tracks, yet the router's
# first pass over the top ended with 10,119 violations after 25 minutes at
# 12 threads, and its second pass ran at half the first one's speed. The
# first full pass stops after the first pass, as the partition's does, and
# leaves its violations listed in reports/drt_drc.rpt.
set detailed_route_iterations 0
