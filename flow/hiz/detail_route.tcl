# Top detailed routing settings

# Router passes
# The router's first pass over the top took about 25 minutes at 8 threads
# and ended with a few thousand violations, where the partition's left
# about 40,000. The first full pass stops after four passes, so that the
# top reaches its GDS and sign-off in one session; what is left stands in
# reports/drt_drc.rpt.
set detailed_route_iterations 3
